module irf_standby_timer (
  input  logic clk,
  input  logic rst_n,
  input  logic header_accepted,
  output logic ready,
  output logic clear,
  output logic clear_window
);

  localparam int INIT_CYCLES = 2056;
  localparam int COUNT_BITS = 20;
  localparam logic [COUNT_BITS-1:0] LAST_COUNT = '1;

  logic [COUNT_BITS-1:0] idle_cycles;

  // the same count times initialization, which no trigger can cut short
  // because beats are ignored until ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
      ready <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (header_accepted) begin
        idle_cycles <= '0;
      end else begin
        idle_cycles <= idle_cycles + 1'b1;
      end
      if (idle_cycles == COUNT_BITS'(INIT_CYCLES - 1)) begin
        ready <= 1'b1;
      end
      clear <= idle_cycles == LAST_COUNT;
    end
  end

  // the window passes 8 partition edges, two before the clear is launched and
  // six after, so the clear crosses u_carrier3 and leaves the chain at 0 again.
  // the count wraps, and a long standby repeats the clear every 2^20 cycles.
  assign clear_window = (idle_cycles >= LAST_COUNT - COUNT_BITS'(2)) | (idle_cycles <= COUNT_BITS'(4));

endmodule
