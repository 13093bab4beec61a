`ifndef IRF_TOP
`define IRF_TOP irf_top
`endif

module irf_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 11.574;
  localparam int RESET_CYCLES = 3;
  localparam int READY_LIMIT = 2100;
  localparam int IDLE_BEATS = 300;
  localparam int LEAD_BEATS = 200;
  localparam int SWEEP_BINS = 512;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  logic        clk_video = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;

  logic [11:0] scan_out;
  logic        out_valid;
  logic        out_first;
  logic [3:0]  out_missing;
  logic [63:0] out_data;
  logic        out_ready;
  logic        out_error;

  `IRF_TOP dut (
    .clk_video   (clk_video),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_missing (out_missing),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .out_error   (out_error)
  );

  always #(PERIOD_NS / 2.0) clk_video = ~clk_video;

  // partition control outputs, west to east
  logic [3:0][2:0] lane_out_valid;
  logic [3:0][2:0] lane_out_first;
  logic [3:0][3:0] res_out_valid;
  logic [3:0][3:0] res_out_first;
  logic [3:0]      cfg_out_clear;
  logic [3:0]      cfg_out_enable;

  assign lane_out_valid = {dut.u_carrier3.lane_out_valid, dut.u_carrier2.lane_out_valid,
                           dut.u_carrier1.lane_out_valid, dut.u_carrier0.lane_out_valid};
  assign lane_out_first = {dut.u_carrier3.lane_out_first, dut.u_carrier2.lane_out_first,
                           dut.u_carrier1.lane_out_first, dut.u_carrier0.lane_out_first};
  assign res_out_valid = {dut.u_carrier3.res_out_valid, dut.u_carrier2.res_out_valid,
                          dut.u_carrier1.res_out_valid, dut.u_carrier0.res_out_valid};
  assign res_out_first = {dut.u_carrier3.res_out_first, dut.u_carrier2.res_out_first,
                          dut.u_carrier1.res_out_first, dut.u_carrier0.res_out_first};
  assign cfg_out_clear = {dut.u_carrier3.cfg_out_clear, dut.u_carrier2.cfg_out_clear,
                          dut.u_carrier1.cfg_out_clear, dut.u_carrier0.cfg_out_clear};
  assign cfg_out_enable = {dut.u_carrier3.cfg_out_enable, dut.u_carrier2.cfg_out_enable,
                           dut.u_carrier1.cfg_out_enable, dut.u_carrier0.cfg_out_enable};

  int failures = 0;
  int cycle = 0;
  int release_cycle = RESET_CYCLES;
  bit checking = 0;
  int bins_seen = 0;
  int firsts_seen = 0;
  int errors_seen = 0;
  int ready_cycle = -1;
  bit [31:0] noise_state = 32'h1234_5678;

  function automatic bit [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("xprop: cycle %0d after release: %s", cycle - release_cycle, text);
  endtask

  // unknown outputs are tallied by name and listed at the end
  int    unknown_cycles[string];
  int    unknown_first[string];
  string unknown_value[string];

  task automatic known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        unknown_first[name] = cycle - release_cycle;
        unknown_value[name] = $sformatf("%0b", value);
      end
      unknown_cycles[name]++;
    end
  endtask

  task automatic check_outputs();
    known("out_valid", out_valid);
    known("out_first", out_first);
    known("out_missing", out_missing);
    known("out_ready", out_ready);
    known("out_error", out_error);
    if (out_valid === 1'b1)
      known("out_data", out_data);
    else if (out_data !== 64'd0)
      fail($sformatf("out_data is %h with out_valid low", out_data));

    for (int carrier = 0; carrier < 4; carrier++) begin
      known($sformatf("u_carrier%0d.lane_out_valid", carrier), lane_out_valid[carrier]);
      known($sformatf("u_carrier%0d.lane_out_first", carrier), lane_out_first[carrier]);
      known($sformatf("u_carrier%0d.res_out_valid", carrier), res_out_valid[carrier]);
      known($sformatf("u_carrier%0d.res_out_first", carrier), res_out_first[carrier]);
      known($sformatf("u_carrier%0d.cfg_out_clear", carrier), cfg_out_clear[carrier]);
      known($sformatf("u_carrier%0d.cfg_out_enable", carrier), cfg_out_enable[carrier]);
    end
  endtask

  always @(posedge clk_video)
    cycle++;

  // outputs settle after the rising edge, so they are sampled at the falling one
  always @(negedge clk_video) begin
    if (checking) begin
      check_outputs();
      if (out_valid === 1'b1) bins_seen++;
      if (out_first === 1'b1) firsts_seen++;
      if (out_error === 1'b1) errors_seen++;
    end
  end

  task automatic beat(bit valid, bit [2:0] packet_type, bit [12:0] payload);
    @(negedge clk_video);
    in_valid = valid;
    in_data = {packet_type, payload, 48'(valid ? {next_noise(), next_noise()} & 48'h0ff_0ff_0ff_0ff : 48'd0)};
  endtask

  initial begin
    // power-up: all state unknown, reset asserted before the first edge and
    // held low across exactly three rising edges, the shortest allowed
    #1 rst_n = 1'b0;
    checking = 1;
    repeat (RESET_CYCLES) @(posedge clk_video);
    #1 rst_n = 1'b1;
    release_cycle = cycle;

    // idle until ready, inputs held low
    while (out_ready !== 1'b1 && cycle - release_cycle < READY_LIMIT)
      beat(0, 3'd0, 13'd0);
    ready_cycle = cycle - release_cycle;
    if (out_ready !== 1'b1)
      fail("out_ready is still low");

    // idle, noise, then one header and one sweep of noise
    repeat (IDLE_BEATS) beat(0, 3'd0, 13'd0);
    repeat (LEAD_BEATS) beat(1, 3'd0, 13'd0);
    beat(1, 3'd1, 13'(SWEEP_BINS));
    beat(1, 3'd2, 13'b11_10_01_00);
    beat(1, 3'd3, 13'd0);
    beat(1, 3'd3, 13'd5);
    beat(1, 3'd3, 13'd64);
    beat(1, 3'd3, 13'd127);
    repeat (SWEEP_BINS) beat(1, 3'd0, 13'd0);

    while (cycle - release_cycle < RUN_CYCLES)
      beat(0, 3'd0, 13'd0);
    @(negedge clk_video);

    if (bins_seen != SWEEP_BINS || firsts_seen != 1 || errors_seen != 0)
      fail($sformatf("the sweep gave %0d bins, %0d first and %0d errors, not %0d, 1 and 0",
                     bins_seen, firsts_seen, errors_seen, SWEEP_BINS));
    foreach (unknown_cycles[name])
      $display("xprop: %s unknown on %0d cycles, first at cycle %0d after release (%s)",
               name, unknown_cycles[name], unknown_first[name], unknown_value[name]);
    $display("xprop: %0d cycles after release, out_ready at %0d, %0d bins out, %0d failures",
             cycle - release_cycle, ready_cycle, bins_seen, failures);
    if (failures == 0) begin
      $display("xprop: PASS");
      $finish;
    end
    $display("xprop: FAIL");
    $fatal(1, "xprop: %0d failures", failures);
  end

endmodule
