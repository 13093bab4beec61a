module irf_top (
  input  logic        clk_video,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        in_valid,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic        out_first,
  output logic [3:0]  out_missing,
  output logic [63:0] out_data,
  output logic        out_ready,
  output logic        out_error
);

endmodule
