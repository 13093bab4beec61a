module irf_carrier #(
  parameter int WINDOW = 11
) (
  input  logic        clk_video,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [3:0]  lane_in_valid,
  input  logic [3:0]  lane_in_first,
  input  logic [47:0] lane_in_sample,
  input  logic [2:0]  res_in_valid,
  input  logic [2:0]  res_in_first,
  input  logic [35:0] res_in_value,
  input  logic        cfg_in_clear,
  input  logic        cfg_in_enable,
  input  logic [3:0]  cfg_in_rank,
  input  logic [11:0] cfg_in_threshold,

  output logic [2:0]  lane_out_valid,
  output logic [2:0]  lane_out_first,
  output logic [35:0] lane_out_sample,
  output logic [3:0]  res_out_valid,
  output logic [3:0]  res_out_first,
  output logic [47:0] res_out_value,
  output logic        cfg_out_clear,
  output logic        cfg_out_enable,
  output logic [3:0]  cfg_out_rank,
  output logic [11:0] cfg_out_threshold
);

endmodule
