module irf_gate_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       ready,
  input  logic       header_accepted,
  input  logic       address_active,
  input  logic       read_active,
  input  logic       clear_window,
  output logic [3:0] carrier_clk
);

  localparam int TAIL_EDGES = 24;

  logic [4:0] tail;
  logic       enable;

  // the enable register is set by reset, so the partitions see clock edges
  // while their own synchronizers are still clearing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 5'd0;
      enable <= 1'b1;
    end else begin
      // the tail starts at the edge that moves the last bin into the crossbar,
      // and the enable register adds one, so 24 edges pass after that edge
      if (read_active) begin
        tail <= 5'(TAIL_EDGES - 1);
      end else if (tail != 5'd0) begin
        tail <= tail - 5'd1;
      end
      enable <= ~ready | header_accepted | address_active | read_active | (tail != 5'd0) | clear_window;
    end
  end

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_gate
    irf_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gated_clk (carrier_clk[carrier])
    );
  end

endmodule
