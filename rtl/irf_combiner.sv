module irf_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_bin,
  input  logic        sweep_first,
  input  logic [3:0]  result_valid,
  input  logic [47:0] result_value,

  output logic        out_valid,
  output logic        out_first,
  output logic [3:0]  out_missing,
  output logic [63:0] out_data
);

  // the record runs from the crossbar register to the capture stage, as the
  // results do through the partitions
  localparam int RECORD_STAGES = 13;

  logic [RECORD_STAGES-1:0] bin_delay;
  logic [RECORD_STAGES-1:0] first_delay;
  logic                     bin_captured;
  logic                     first_captured;
  logic [3:0]               valid_captured;
  logic [3:0][11:0]         value_captured;
  logic [3:0][11:0]         value_present;
  logic [15:0]              sum;
  logic                     bin_summed;
  logic                     first_summed;
  logic [3:0]               missing_summed;
  logic [3:0][11:0]         value_summed;
  logic [15:0]              sum_summed;

  assign bin_captured = bin_delay[RECORD_STAGES-1];
  assign first_captured = first_delay[RECORD_STAGES-1];

  // sweep record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_delay <= '0;
      first_delay <= '0;
    end else begin
      bin_delay <= {bin_delay[RECORD_STAGES-2:0], sweep_bin};
      first_delay <= {first_delay[RECORD_STAGES-2:0], sweep_first};
    end
  end

  // capture, result slot k carries carrier 3 - k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_captured <= 4'd0;
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        valid_captured[carrier] <= result_valid[3 - carrier];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      value_captured[carrier] <= result_value[12*(3 - carrier) +: 12];
    end
  end

  // sum of the values present
  always_comb begin
    sum = 16'd0;
    for (int carrier = 0; carrier < 4; carrier++) begin
      value_present[carrier] = (bin_captured & valid_captured[carrier]) ? value_captured[carrier] : 12'd0;
      sum = sum + 16'(value_present[carrier]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_summed <= 1'b0;
      first_summed <= 1'b0;
      missing_summed <= 4'd0;
      value_summed <= '0;
      sum_summed <= 16'd0;
    end else begin
      bin_summed <= bin_captured;
      first_summed <= first_captured;
      missing_summed <= {4{bin_captured}} & ~valid_captured;
      value_summed <= value_present;
      sum_summed <= sum;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_missing <= 4'd0;
      out_data <= 64'd0;
    end else begin
      out_valid <= bin_summed;
      out_first <= first_summed;
      out_missing <= missing_summed;
      out_data <= {sum_summed, value_summed};
    end
  end

endmodule
