`ifndef IRF_TOP
`define IRF_TOP irf_top
`endif
`ifndef IRF_CARRIER
`define IRF_CARRIER irf_carrier
`endif

module irf_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 256;
  localparam int REPORT_LIMIT = 5;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (SCAN_LENGTH[chain] > length)
        length = SCAN_LENGTH[chain];
    return length;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  logic                   clk_video = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk_video = ~clk_video;

  // functional inputs held low
`ifdef SCAN_TOP
  `IRF_TOP dut (
    .clk_video   (clk_video),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_data     (64'd0),
    .out_valid   (),
    .out_first   (),
    .out_missing (),
    .out_data    (),
    .out_ready   (),
    .out_error   ()
  );
`else
  `IRF_CARRIER dut (
    .clk_video         (clk_video),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane_in_valid     (4'd0),
    .lane_in_first     (4'd0),
    .lane_in_sample    (48'd0),
    .res_in_valid      (3'd0),
    .res_in_first      (3'd0),
    .res_in_value      (36'd0),
    .cfg_in_clear      (1'b0),
    .cfg_in_enable     (1'b0),
    .cfg_in_rank       (4'd0),
    .cfg_in_threshold  (12'd0),
    .lane_out_valid    (),
    .lane_out_first    (),
    .lane_out_sample   (),
    .res_out_valid     (),
    .res_out_first     (),
    .res_out_value     (),
    .cfg_out_clear     (),
    .cfg_out_enable    (),
    .cfg_out_rank      (),
    .cfg_out_threshold ()
  );
`endif

  bit [31:0] pattern_state [SCAN_CHAINS];
  bit        sent [SCAN_CHAINS][SHIFTS];
  int        compared [SCAN_CHAINS];
  int        mismatches [SCAN_CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[31];
  endfunction

  initial begin
    automatic int failures = 0;

    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      pattern_state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);

    // shift n is the bit in front of rising edge n, which reaches scan_out
    // after exactly SCAN_LENGTH edges
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk_video);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        automatic int launched = shift - SCAN_LENGTH[chain];
        if (launched >= 0) begin
          automatic logic expected = sent[chain][launched] ^ SCAN_INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("scan chain %0d: shift %0d gave %b, expected %b (bit %0d)",
                       chain, shift, scan_out[chain], expected, launched);
          end
        end
        sent[chain][shift] = next_bit(chain);
        scan_in[chain] = sent[chain][shift];
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (compared[chain] < MARGIN || mismatches[chain] != 0) begin
        failures++;
        $display("scan chain %0d: %0d flops, %0d of %0d bits wrong, FAIL",
                 chain, SCAN_LENGTH[chain], mismatches[chain], compared[chain]);
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits shifted through, PASS",
                 chain, SCAN_LENGTH[chain], compared[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan: PASS");
      $finish;
    end
    $display("scan: FAIL");
    $fatal(1, "scan: %0d chains failed", failures);
  end

endmodule
