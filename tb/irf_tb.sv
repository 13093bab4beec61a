module irf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import irf_model::*;
  import irf_tests::*;

  localparam int LATENCY = 19;
  localparam int ERROR_DELAY = 2;
  localparam int READY_DELAY = 2058;
  localparam int LATENCY_BINS = 64;
  localparam int LATENCY_SEARCH = 64;
  localparam int OBSERVED = 256;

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

  irf_top dut (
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

  runner bench;

  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 11.574;
  real   half_period_ns = 5.787;

  // beat k is driven before clock edge k, and the outputs of cycle k are sampled just before it
  longint cycle = -1;
  bit     reset_low = 1'b0;
  bit     judging = 1'b0;
  longint release_edge = -1;
  bit     ready_expected = 1'b0;
  bit     ready_pending = 1'b0;

  bit          seen_ready = 1'b0;
  logic        seen_valid = 1'b0;
  logic        seen_first = 1'b0;
  logic [3:0]  seen_missing = '0;
  logic [63:0] seen_data = '0;
  logic        seen_error = 1'b0;

  // observed outputs for the latency search
  bit             observed_valid[OBSERVED];
  bit             observed_first[OBSERVED];
  bit [3:0]       observed_missing[OBSERVED];
  bit [63:0]      observed_data[OBSERVED];
  bit             latency_open = 1'b0;
  longint         latency_trigger = 0;
  bit [3:0]       latency_missing[LATENCY_BINS];
  bit [3:0][11:0] latency_value[LATENCY_BINS];
  int             latency_max = -1;
  int             latency_sweeps = 0;

  // throughput over the sustained part
  int     firsts_seen = 0;
  longint sustained_start = -1;
  longint sustained_end = -1;
  longint sustained_bins = 0;
  real    sustained_start_ns = 0.0;
  real    sustained_end_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.574;
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk_video = ~clk_video;
  end

  task automatic finish();
    if (bench.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, bench.failures);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // compare one cycle of the ports with the model

  task automatic compare();
    bit        have_bin;
    bit        have_error;
    result_t   expected;
    bit [63:0] data;

    have_bin = 0;
    expected = '0;
    if (bench.model.results.size() > 0 && bench.model.results[0].beat + LATENCY < cycle) begin
      bench.fail("model result left behind");
      void'(bench.model.results.pop_front());
    end
    if (bench.model.results.size() > 0 && bench.model.results[0].beat + LATENCY == cycle) begin
      have_bin = 1;
      expected = bench.model.results.pop_front();
    end
    have_error = 0;
    while (bench.model.errors.size() > 0 && bench.model.errors[0] + ERROR_DELAY < cycle)
      void'(bench.model.errors.pop_front());
    if (bench.model.errors.size() > 0 && bench.model.errors[0] + ERROR_DELAY == cycle) begin
      have_error = 1;
      void'(bench.model.errors.pop_front());
    end

    if (have_bin) begin
      bench.record(expected);
      if (bench.measure && expected.bin < LATENCY_BINS) begin
        if (expected.bin == 0) begin
          latency_open = 1;
          latency_trigger = expected.beat;
        end
        latency_missing[expected.bin] = expected.missing;
        latency_value[expected.bin] = expected.value;
      end
    end

    // with rst_n low the control outputs are cleared asynchronously
    if (rst_n !== 1'b1) begin
      if (seen_valid !== 1'b0 || seen_first !== 1'b0 || seen_error !== 1'b0 || out_ready !== 1'b0)
        bench.fail($sformatf("in reset: out_valid %b out_first %b out_error %b out_ready %b",
                             seen_valid, seen_first, seen_error, out_ready));
      return;
    end

    if (seen_error !== have_error)
      bench.fail($sformatf("out_error expected %b seen %b", have_error, seen_error));

    if (!have_bin) begin
      if (seen_valid !== 1'b0 || seen_first !== 1'b0 || seen_data !== 64'd0)
        bench.fail($sformatf("no bin due: out_valid %b out_first %b out_data %h",
                             seen_valid, seen_first, seen_data));
      return;
    end

    data = {expected.sum, expected.value[3], expected.value[2], expected.value[1], expected.value[0]};
    if (seen_valid !== 1'b1 || seen_first !== expected.first || seen_missing !== expected.missing
        || seen_data !== data)
      bench.fail($sformatf("sweep %0d bin %0d: expected first %b missing %b data %h, seen valid %b first %b missing %b data %h",
                           expected.sweep, expected.bin, expected.first, expected.missing, data,
                           seen_valid, seen_first, seen_missing, seen_data));
  endtask

  // the offset of each carrier from its input beat, found by search, never assumed
  function automatic void find_latency();
    int found[4];
    int first_found;

    for (int c = 0; c < 4; c++) begin
      found[c] = -1;
      for (int delay = 0; delay < LATENCY_SEARCH && found[c] < 0; delay++) begin
        bit match;

        match = 1;
        for (int bin = 0; bin < LATENCY_BINS && match; bin++) begin
          int row;

          row = int'((latency_trigger + bin + delay) % OBSERVED);
          if (!observed_valid[row] || observed_missing[row][c] != latency_missing[bin][c]
              || observed_data[row][12*c +: 12] != latency_value[bin][c])
            match = 0;
        end
        if (match)
          found[c] = delay;
      end
    end

    first_found = -1;
    for (int delay = 0; delay < LATENCY_SEARCH && first_found < 0; delay++) begin
      int row;

      row = int'((latency_trigger + delay) % OBSERVED);
      if (observed_valid[row] && observed_first[row])
        first_found = delay;
    end

    for (int c = 0; c < 4; c++) begin
      if (found[c] < 0)
        bench.fail($sformatf("carrier %0d of the sweep triggered at beat %0d not found on out_data",
                             c, latency_trigger));
      else if (found[c] != found[0] || found[c] != first_found)
        bench.fail($sformatf("latency differs: carriers %0d %0d %0d %0d, out_first %0d",
                             found[0], found[1], found[2], found[3], first_found));
      if (found[c] > latency_max)
        latency_max = found[c];
    end
    latency_sweeps++;
  endfunction

  // out_ready stays low from reset until the partitions are initialized, then stays high
  // the delay runs from the first rising edge with rst_n high to the first sample that sees it high
  function automatic void check_ready();
    if (rst_n !== 1'b1)
      return;
    if (ready_pending) begin
      if (out_ready === 1'b1) begin
        bench.ready_delay = cycle - release_edge;
        ready_pending = 0;
        ready_expected = 1;
        if (bench.ready_delay != READY_DELAY)
          bench.fail($sformatf("out_ready rose %0d cycles after reset release, not %0d",
                               bench.ready_delay, READY_DELAY));
      end else if (out_ready !== 1'b0) begin
        bench.fail($sformatf("out_ready is %b during initialization", out_ready));
      end else if (cycle - release_edge >= READY_DELAY) begin
        bench.fail("out_ready did not rise");
        ready_pending = 0;
      end
    end else if (ready_expected && out_ready !== 1'b1) begin
      bench.fail($sformatf("out_ready fell to %b outside reset", out_ready));
      ready_expected = 0;
    end
  endfunction

  task automatic sample();
    int row;

    @(negedge clk_video);
    cycle++;
    bench.cycle = cycle;
    if (bench.watchdog_cycles > 0 && cycle > bench.watchdog_cycles) begin
      bench.fail("watchdog expired");
      finish();
    end
    if (judging && !ready_expected && !ready_pending && !reset_low && cycle > release_edge + READY_DELAY + 8) begin
      bench.fail("out_ready never rose");
      finish();
    end

    seen_ready = (out_ready === 1'b1);
    seen_valid = out_valid;
    seen_first = out_first;
    seen_missing = out_missing;
    seen_data = out_data;
    seen_error = out_error;

    row = int'(cycle % OBSERVED);
    observed_valid[row] = (out_valid === 1'b1);
    observed_first[row] = (out_first === 1'b1);
    observed_missing[row] = out_missing;
    observed_data[row] = out_data;

    if (judging) begin
      compare();
      check_ready();
    end

    if (bench.measure && latency_open && cycle == latency_trigger + LATENCY_BINS + LATENCY_SEARCH) begin
      find_latency();
      latency_open = 0;
    end
    if (bench.measure && judging && rst_n === 1'b1 && out_valid === 1'b1) begin
      if (out_first === 1'b1) begin
        firsts_seen++;
        if (firsts_seen == 2) begin
          sustained_start = cycle;
          sustained_start_ns = $realtime;
        end
      end
      if (sustained_start >= 0) begin
        sustained_bins++;
        sustained_end = cycle;
        sustained_end_ns = $realtime;
      end
    end
  endtask

  task automatic drive();
    bit        valid;
    bit        accepted;
    bit [15:0] word;
    bit [47:0] lanes;
    longint    beat;

    beat = bench.next_beat;
    if (beat == bench.reset_assert_at) begin
      reset_low = 1;
      ready_expected = 0;
      ready_pending = 0;
      bench.model.reset();
      judging = 1;
      bench.resets_done++;
    end
    if (beat == bench.reset_release_at) begin
      reset_low = 0;
      release_edge = beat;
      ready_pending = 1;
    end

    bench.take_beat(beat, valid, word, lanes);
    in_valid = valid;
    in_data = {word, lanes};
    accepted = seen_ready && !reset_low;
    bench.model.beat(accepted, valid, {word, lanes});
    bench.next_beat++;
    ->bench.beat_done;

    // rst_n moves well away from both clock edges
    if (beat == bench.reset_assert_at) begin
      #(period_ns / 8.0);
      rst_n = 1'b0;
    end
    if (beat == bench.reset_release_at) begin
      #(period_ns / 8.0);
      rst_n = 1'b1;
    end
  endtask

  // every cycle of every run passes through here
  initial begin
    @(negedge clk_video);
    forever begin
      sample();
      if (seen_ready && !bench.ready_noted && bench.next_beat > bench.reset_release_at) begin
        bench.ready_noted = 1;
        bench.ready_beat = bench.next_beat;
        if (bench.ready_hook) begin
          bench.ready_hook = 0;
          bench.plan_header(bench.next_beat + 6, bench.hook_length, bench.hook_order, bench.hook_offsets);
        end
      end
      drive();
    end
  end

  initial begin
    longint span;
    int     percent;

    // reset acts before the first clock edge, so nothing runs from an unknown state
    #(period_ns / 8.0);
    rst_n = 1'b0;

    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bench.setup(test_name, seed);
    bench.run();
    $display("FIGURE cycles %0d", cycle);

    if (bench.measure) begin
      span = sustained_end - sustained_start + 1;
      percent = 0;
      if (sustained_start < 0 || span <= 0)
        bench.fail("no sustained output seen");
      else
        percent = int'((sustained_bins * 100) / span);
      if (percent < 100)
        bench.fail($sformatf("throughput: %0d bins in %0d cycles", sustained_bins, span));
      if (latency_sweeps < bench.expected_sweeps)
        bench.fail($sformatf("latency measured on %0d sweeps of %0d", latency_sweeps, bench.expected_sweeps));
      $display("FIGURE throughput_pct %0d", percent);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE sustained_start_ns %0d", longint'(sustained_start_ns));
      $display("FIGURE sustained_end_ns %0d", longint'(sustained_end_ns));
    end
    finish();
  end

  // backstop in case the clock stops
  initial begin
    #1;
    #(period_ns * 2_600_000.0);
    $display("BENCH FAIL %s: time limit", test_name);
    $error("time limit");
    $finish;
  end

endmodule
