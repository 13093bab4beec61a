module irf_sweep_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_accepted,
  input  logic [11:0] sweep_length,

  output logic        address_active,
  output logic        address_first,
  output logic        address_step,
  output logic        read_active,
  output logic        read_first,
  output logic        read_drop
);

  // bins_left is N - r of the bin in the address stage, with N = 4096 held as 0
  logic [11:0] bins_left;
  logic        last_bin;

  assign last_bin = bins_left == 12'd1;
  assign address_step = address_active & ~last_bin & ~header_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_active <= 1'b0;
      address_first <= 1'b0;
      bins_left <= 12'd0;
      read_active <= 1'b0;
      read_first <= 1'b0;
      read_drop <= 1'b0;
    end else begin
      // address stage
      if (header_accepted) begin
        address_active <= 1'b1;
        address_first <= 1'b1;
        bins_left <= sweep_length;
      end else if (address_active) begin
        address_first <= 1'b0;
        if (last_bin) begin
          address_active <= 1'b0;
        end else begin
          bins_left <= bins_left - 12'd1;
        end
      end

      // read stage
      // a header accepted while the address stage holds an even bin r ends the
      // sweep after an odd count r + 1, so that bin is dropped on its way in
      read_active <= address_active;
      read_first <= address_first;
      read_drop <= address_active & header_accepted & ~bins_left[0];
    end
  end

endmodule
