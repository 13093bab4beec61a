module irf_align_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [48:0] data,
  output logic [48:0] row
);

  logic        row_clk;
  logic        valid;
  logic [47:0] samples;

  irf_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= data[48];
    end
  end

  always_ff @(posedge row_clk) begin
    samples <= data[47:0];
  end

  assign row = {valid, samples};

endmodule
