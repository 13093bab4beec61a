module irf_config_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        threshold_write,
  input  logic        rank_write,
  input  logic        control_write,
  input  logic [11:0] write_value,
  input  logic        header_accepted,
  input  logic        sweep_start,

  output logic        cfg_enable,
  output logic [3:0]  cfg_rank,
  output logic [11:0] cfg_threshold
);

  localparam logic [11:0] THRESHOLD_RESET = 12'd64;
  localparam logic [3:0]  RANK_RESET = 4'd6;

  logic        pending_enable;
  logic [3:0]  pending_rank;
  logic [11:0] pending_threshold;
  logic        header_enable;
  logic [3:0]  header_rank;
  logic [11:0] header_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enable <= 1'b1;
      pending_rank <= RANK_RESET;
      pending_threshold <= THRESHOLD_RESET;
      header_enable <= 1'b1;
      header_rank <= RANK_RESET;
      header_threshold <= THRESHOLD_RESET;
      cfg_enable <= 1'b1;
      cfg_rank <= RANK_RESET;
      cfg_threshold <= THRESHOLD_RESET;
    end else begin
      // pending copy
      if (control_write) begin
        pending_enable <= write_value[0];
      end
      if (rank_write) begin
        pending_rank <= write_value[3:0];
      end
      if (threshold_write) begin
        pending_threshold <= write_value[11:0];
      end

      // copy of the accepted header
      if (header_accepted) begin
        header_enable <= pending_enable;
        header_rank <= pending_rank;
        header_threshold <= pending_threshold;
      end

      // chain register, switched with bin 0 in the crossbar
      if (sweep_start) begin
        cfg_enable <= header_enable;
        cfg_rank <= header_rank;
        cfg_threshold <= header_threshold;
      end
    end
  end

endmodule
