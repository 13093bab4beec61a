package irf_tests;

  timeunit 1ns;
  timeprecision 1ps;

  import irf_model::*;

  localparam int REPORT_LIMIT = 12;
  localparam int PLANS_KEPT = 6;
  localparam int FLAW_KINDS = 25;

  typedef enum int {DATA_NOISE, DATA_RANDOM, DATA_SCENE, DATA_ECHO} data_mode_t;
  typedef enum int {FLAW_NONE, FLAW_INVALID, FLAW_PACKET} flaw_t;

  typedef struct packed {
    longint    trigger;
    int        length;
    bit [7:0]  order;
    bit [27:0] offsets;
  } plan_t;

  // stimulus, scenarios and their bookkeeping, while the bench module runs the cycles
  class runner;

    irf_reference model;
    string  test_name;
    int     failures;
    longint cycle;
    longint next_beat;
    longint watchdog_cycles;
    bit     measure;
    event   beat_done;

    // reset plan and out_ready as the bench saw it
    longint    reset_assert_at;
    longint    reset_release_at;
    bit        ready_noted;
    longint    ready_beat;
    longint    ready_delay;
    int        resets_done;
    bit        ready_hook;
    int        hook_length;
    bit [7:0]  hook_order;
    bit [27:0] hook_offsets;

    // stimulus plan
    bit [15:0]       packet_plan[longint];
    bit              invalid_plan[longint];
    plan_t           plans[$];
    data_mode_t      data_mode;
    int              noise_floor;
    int              noise_span;
    int              interference_permille;
    int              missing_permille;
    longint          next_trigger;
    int              last_sweep;
    longint unsigned random_state;
    int unsigned     order_state;

    // beats in [quiet_start, quiet_end) carry in_valid low and zero lanes unless a packet is planned,
    // and lane_plan sets one lane sample of one beat, key beat * 4 + lane
    longint          quiet_start;
    longint          quiet_end;
    bit [11:0]       lane_plan[longint];

    // tallies the scenarios expect of the model
    int expected_sweeps;
    int expected_errors;
    int replaced_floor;

    // per-sweep results of the model, filled as bins are compared
    bit [4095:0] fresh_map[longint];
    bit [4095:0] missing_map[longint];
    bit [4095:0] replaced_map[longint];
    bit [4095:0] altered_map[longint];
    int          replaced_count[longint];
    int          bin_count[int];

    function new();
      model = new();
      test_name = "";
      failures = 0;
      cycle = -1;
      next_beat = 0;
      watchdog_cycles = 0;
      measure = 0;
      reset_assert_at = -1;
      reset_release_at = -1;
      ready_noted = 0;
      ready_beat = -1;
      ready_delay = -1;
      resets_done = 0;
      ready_hook = 0;
      hook_length = 512;
      hook_order = 8'hE4;
      hook_offsets = '0;
      data_mode = DATA_NOISE;
      noise_floor = 150;
      noise_span = 60;
      interference_permille = 0;
      missing_permille = 0;
      next_trigger = 0;
      last_sweep = -1;
      random_state = 64'h9E37_79B9_7F4A_7C15;
      order_state = 32'd1;
      quiet_start = -1;
      quiet_end = -1;
      expected_sweeps = 0;
      expected_errors = 0;
      replaced_floor = 0;
    endfunction

    function void setup(string name, int seed);
      int unsigned name_hash;

      test_name = name;
      name_hash = 32'd2166136261;
      for (int i = 0; i < name.len(); i++)
        name_hash = (name_hash ^ 32'(name[i])) * 32'd16777619;
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9) ^ 64'(name_hash);
      order_state = name_hash | 32'd1;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= REPORT_LIMIT)
        $display("MISMATCH %s: cycle %0d: %s", test_name, cycle, message);
    endfunction

    // random numbers

    function int unsigned random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // a stream of its own, so the order in which arguments are evaluated cannot change the stimulus
    function bit [7:0] random_order();
      int slots[4];

      for (int j = 0; j < 4; j++)
        slots[j] = j;
      for (int j = 3; j > 0; j--) begin
        int k;
        int swap;

        order_state ^= order_state << 13;
        order_state ^= order_state >> 17;
        order_state ^= order_state << 5;
        k = int'(order_state % 32'(j + 1));
        swap = slots[j];
        slots[j] = slots[k];
        slots[k] = swap;
      end
      return {2'(slots[3]), 2'(slots[2]), 2'(slots[1]), 2'(slots[0])};
    endfunction

    function bit [27:0] random_offsets();
      bit [27:0] offsets;

      for (int j = 0; j < 4; j++) begin
        case (below(8))
          0: offsets[7*j +: 7] = 7'd0;
          1: offsets[7*j +: 7] = 7'd127;
          default: offsets[7*j +: 7] = 7'(below(128));
        endcase
      end
      return offsets;
    endfunction

    function bit [27:0] offsets_of(int a0, int a1, int a2, int a3);
      return {7'(a3), 7'(a2), 7'(a1), 7'(a0)};
    endfunction

    function bit [7:0] order_of(int c0, int c1, int c2, int c3);
      return {2'(c3), 2'(c2), 2'(c1), 2'(c0)};
    endfunction

    function bit [15:0] packet(bit [2:0] kind, int payload);
      return {kind, 13'(payload)};
    endfunction

    // lane samples

    function int unsigned mix(int carrier, int bin);
      int unsigned key;

      key = 32'(carrier) * 32'h9E37_79B1 ^ 32'(bin) * 32'h85EB_CA6B;
      key ^= key >> 15;
      key *= 32'hC2B2_AE35;
      key ^= key >> 13;
      return key;
    endfunction

    function int scene_sample(int carrier, int bin);
      int unsigned key;
      int          value;

      key = mix(carrier, bin);
      value = 110 + int'(key % 90);
      if (key % 61 == 7)
        value = 1300 + int'((key >> 8) % 1700);
      value += below(24);
      if (interference_permille > 0 && below(1000) < interference_permille)
        value = 2400 + below(1696);
      return (value > 4095) ? 4095 : value;
    endfunction

    // an own echo at a fixed level of 300 to 2,498 for each carrier and bin, which moves by at most 2 from
    // sweep to sweep, so that it is never replaced. Runs with echoes keep every offset at 0, so that a compared
    // bin's sample follows from its bin and its trigger.
    function int echo_sample(int carrier, int bin, longint trigger);
      return 300 + int'(mix(carrier, bin) % 2199) + int'(mix(carrier + 4, bin ^ int'(trigger)) % 3);
    endfunction

    function int lane_sample(longint t, int slot);
      case (data_mode)
        DATA_RANDOM: return below(4096);
        DATA_SCENE, DATA_ECHO: begin
          for (int k = plans.size() - 1; k >= 0; k--) begin
            longint start;
            int     carrier;

            start = plans[k].trigger - longint'(plans[k].offsets[7*slot +: 7]);
            carrier = int'(plans[k].order[2*slot +: 2]);
            if (t >= start) begin
              if (t - start < plans[k].length)
                return (data_mode == DATA_ECHO) ? echo_sample(carrier, int'(t - start), plans[k].trigger)
                                                : scene_sample(carrier, int'(t - start));
              break;
            end
          end
          return noise_floor + below(noise_span);
        end
        default: return noise_floor + below(noise_span);
      endcase
    endfunction

    // the beat the bench drives next, as planned
    function void take_beat(longint beat, output bit valid, output bit [15:0] word, output bit [47:0] lanes);
      valid = 1;
      word = '0;
      if (packet_plan.exists(beat)) begin
        word = packet_plan[beat];
        packet_plan.delete(beat);
      end else if (beat >= quiet_start && beat < quiet_end) begin
        valid = 0;
        lanes = '0;
        return;
      end else if (missing_permille > 0 && below(1000) < missing_permille) begin
        valid = 0;
      end
      if (invalid_plan.exists(beat)) begin
        valid = 0;
        invalid_plan.delete(beat);
      end
      for (int j = 0; j < 4; j++) begin
        lanes[12*j +: 12] = 12'(lane_sample(beat, j));
        if (lane_plan.exists(beat * 4 + j)) begin
          lanes[12*j +: 12] = lane_plan[beat * 4 + j];
          lane_plan.delete(beat * 4 + j);
        end
      end
    endfunction

    // model results per sweep

    function void record(result_t expected);
      for (int c = 0; c < 4; c++) begin
        longint key;

        key = longint'(expected.sweep) * 4 + c;
        if (!fresh_map.exists(key)) begin
          altered_map[key] = '0;
          fresh_map[key] = '0;
          missing_map[key] = '0;
          replaced_map[key] = '0;
          replaced_count[key] = 0;
        end
        if (data_mode == DATA_ECHO && !expected.missing[c])
          altered_map[key][expected.bin] = expected.value[c] != 12'(echo_sample(c, expected.bin,
                                                                                   expected.beat - expected.bin));
        fresh_map[key][expected.bin] = expected.fresh[c];
        missing_map[key][expected.bin] = expected.missing[c];
        replaced_map[key][expected.bin] = expected.replaced[c];
        if (expected.replaced[c])
          replaced_count[key]++;
      end
      if (!bin_count.exists(expected.sweep))
        bin_count[expected.sweep] = 0;
      bin_count[expected.sweep]++;
    endfunction

    // waiting

    task run_until(longint beat);
      while (next_beat < beat)
        @(beat_done);
    endtask

    task idle(int beats);
      run_until(next_beat + beats);
    endtask

    task wait_ready();
      while (!ready_noted)
        @(beat_done);
    endtask

    // reset from the next beat on, low for length clock edges
    function void start_reset(int length);
      reset_assert_at = next_beat;
      reset_release_at = next_beat + length;
      ready_noted = 0;
    endfunction

    task reset_and_wait(int length);
      start_reset(length);
      wait_ready();
    endtask

    // plans

    function void plan_packet(longint beat, bit [15:0] word);
      if (beat < next_beat || packet_plan.exists(beat)) begin
        fail($sformatf("bench plan: packet at beat %0d", beat));
        return;
      end
      packet_plan[beat] = word;
    endfunction

    function void plan_invalid(longint beat);
      if (beat < next_beat) begin
        fail($sformatf("bench plan: invalid beat %0d", beat));
        return;
      end
      invalid_plan[beat] = 1;
    endfunction

    function bit beats_free(longint first, int count);
      for (longint beat = first; beat < first + count; beat++)
        if (beat < next_beat || packet_plan.exists(beat) || invalid_plan.exists(beat))
          return 0;
      return 1;
    endfunction

    function void plan_header(longint trigger, int length, bit [7:0] order, bit [27:0] offsets,
                              flaw_t flaw = FLAW_NONE, int flaw_word = 0, bit [15:0] flaw_packet = '0);
      bit [15:0] words[6];
      plan_t     plan;

      words[0] = packet(TYPE_LENGTH, length);
      words[1] = packet(TYPE_ORDER, int'(order));
      for (int j = 0; j < 4; j++)
        words[2+j] = {TYPE_OFFSET, 6'(random32()), offsets[7*j +: 7]};
      if (flaw == FLAW_PACKET)
        words[flaw_word] = flaw_packet;
      for (int k = 0; k < 6; k++) begin
        plan_packet(trigger - 6 + k, words[k]);
        if (flaw == FLAW_INVALID && k == flaw_word)
          plan_invalid(trigger - 6 + k);
      end

      if (flaw == FLAW_NONE) begin
        plan.trigger = trigger;
        plan.length = length;
        plan.order = order;
        plan.offsets = offsets;
        plans.push_back(plan);
        while (plans.size() > PLANS_KEPT)
          void'(plans.pop_front());
      end
    endfunction

    // an accepted sweep at next_trigger, the one after it spacing beats later
    task sweep(int length, int spacing, bit [7:0] order, bit [27:0] offsets);
      plan_header(next_trigger, length, order, offsets);
      run_until(next_trigger);
      expected_sweeps++;
      last_sweep = model.sweeps_accepted - 1;
      next_trigger += spacing;
    endtask

    task random_sweep(int length, int spacing);
      sweep(length, spacing, random_order(), random_offsets());
    endtask

    task send_packet(bit [15:0] word);
      plan_packet(next_beat, word);
      idle(1);
    endtask

    // the header goes on the first beat with out_ready high
    task sweep_at_ready(int length, int spacing, bit [7:0] order, bit [27:0] offsets);
      hook_length = length;
      hook_order = order;
      hook_offsets = offsets;
      ready_hook = 1;
      wait_ready();
      next_trigger = ready_beat + 6;
      run_until(next_trigger);
      expected_sweeps++;
      last_sweep = model.sweeps_accepted - 1;
      next_trigger += spacing;
    endtask

    task drain();
      longint limit;

      limit = next_beat + 8192;
      while ((model.sweep_active || model.results.size() > 0 || model.errors.size() > 0) && next_beat < limit)
        idle(1);
      idle(8);
      if (model.results.size() > 0)
        fail("bins of the model not compared");
    endtask

    task power_on(int length);
      start_reset(length);
      wait_ready();
    endtask

    // checks of what the model says about a sweep, so a test cannot pass without reaching its case

    function bit [4095:0] fresh_of(int sweep_index, int carrier);
      longint key;

      key = longint'(sweep_index) * 4 + carrier;
      return fresh_map.exists(key) ? fresh_map[key] : '0;
    endfunction

    function bit [4095:0] missing_of(int sweep_index, int carrier);
      longint key;

      key = longint'(sweep_index) * 4 + carrier;
      return missing_map.exists(key) ? missing_map[key] : '0;
    endfunction

    function bit [4095:0] replaced_bins_of(int sweep_index, int carrier);
      longint key;

      key = longint'(sweep_index) * 4 + carrier;
      return replaced_map.exists(key) ? replaced_map[key] : '0;
    endfunction

    function bit [4095:0] altered_of(int sweep_index, int carrier);
      longint key;

      key = longint'(sweep_index) * 4 + carrier;
      return altered_map.exists(key) ? altered_map[key] : '0;
    endfunction

    function int replaced_of(int sweep_index, int carrier);
      longint key;

      key = longint'(sweep_index) * 4 + carrier;
      return replaced_count.exists(key) ? replaced_count[key] : 0;
    endfunction

    function int count_range(bit [4095:0] bits, int low, int high);
      int total;

      total = 0;
      for (int bin = low; bin <= high; bin++)
        total += int'(bits[bin]);
      return total;
    endfunction

    function void expect_fresh(int sweep_index, int low, int high, int count, string what);
      for (int c = 0; c < 4; c++)
        expect_fresh_one(sweep_index, c, low, high, count, what);
    endfunction

    function void expect_replaced(int sweep_index, bit some, string what);
      for (int c = 0; c < 4; c++)
        if ((replaced_of(sweep_index, c) > 0) != some)
          fail($sformatf("scenario %s: sweep %0d carrier %0d has %0d replaced bins",
                         what, sweep_index, c, replaced_of(sweep_index, c)));
    endfunction

    function void expect_bins(int sweep_index, int count, string what);
      int total;

      total = bin_count.exists(sweep_index) ? bin_count[sweep_index] : 0;
      if (total != count)
        fail($sformatf("scenario %s: sweep %0d has %0d bins, not %0d", what, sweep_index, total, count));
    endfunction

    // every present bin of every carrier leaves with the echo it came in with
    function void expect_unchanged(int sweep_index, int low, int high, string what);
      if (!bin_count.exists(sweep_index)) begin
        fail($sformatf("scenario %s: sweep %0d has no bins", what, sweep_index));
        return;
      end
      for (int c = 0; c < 4; c++)
        if (count_range(altered_of(sweep_index, c), low, high) != 0)
          fail($sformatf("scenario %s: sweep %0d carrier %0d has %0d bins in %0d to %0d changed", what,
                         sweep_index, c, count_range(altered_of(sweep_index, c), low, high), low, high));
    endfunction

    function void expect_tallies();
      for (int c = 0; c < 4; c++)
        if (model.replaced_total[c] < replaced_floor)
          fail($sformatf("scenario: carrier %0d has %0d replaced samples, fewer than %0d",
                         c, model.replaced_total[c], replaced_floor));
      if (model.sweeps_accepted != expected_sweeps)
        fail($sformatf("scenario: %0d sweeps accepted, %0d planned", model.sweeps_accepted, expected_sweeps));
      if (expected_errors >= 0 && model.errors_total != expected_errors)
        fail($sformatf("scenario: %0d rejections, %0d planned", model.errors_total, expected_errors));
    endfunction

    function void expect_fresh_one(int sweep_index, int carrier, int low, int high, int count, string what);
      int total;

      total = count_range(fresh_of(sweep_index, carrier), low, high);
      if (total != count)
        fail($sformatf("scenario %s: sweep %0d carrier %0d has %0d fresh bins in %0d to %0d, not %0d",
                       what, sweep_index, carrier, total, low, high, count));
    endfunction

    function void expect_missing_one(int sweep_index, int carrier, int low, int high, int count, string what);
      int total;

      total = count_range(missing_of(sweep_index, carrier), low, high);
      if (total != count)
        fail($sformatf("scenario %s: sweep %0d carrier %0d has %0d missing bins in %0d to %0d, not %0d",
                       what, sweep_index, carrier, total, low, high, count));
    endfunction

    task configure_min_filter();
      send_packet(packet(TYPE_RANK, 1));
      send_packet(packet(TYPE_THRESHOLD, 0));
    endtask

    // runs

    // throughput and latency are measured by the bench module at the ports
    task test_workload();
      watchdog_cycles = 60000;
      data_mode = DATA_SCENE;
      interference_permille = 5;
      replaced_floor = 100;
      measure = 1;
      start_reset(4);
      sweep_at_ready(4096, 4096, random_order(), random_offsets());

      for (int s = 1; s < 12; s++) begin
        random_sweep(4096, 4096);
        if (s % 4 == 2)
          plan_invalid(next_beat + between(200, 3800));
      end
      drain();
      expect_tallies();
    endtask

    task test_idle();
      real idle_start_ns;
      real idle_end_ns;

      watchdog_cycles = 40000;
      power_on(4);
      data_mode = DATA_NOISE;
      idle(16);
      idle_start_ns = $realtime;
      idle(30000);
      idle_end_ns = $realtime;
      drain();
      expect_tallies();
      $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    endtask

    task short_sweeps(int count);
      repeat (count - 1)
        random_sweep(512, 16);
      random_sweep(512, 512);
    endtask

    task sweep_with_hole(int spacing);
      sweep(512, spacing, random_order(), offsets_of(0, 0, 0, 0));
      for (longint beat = next_beat + 1; beat <= next_beat + 6; beat++)
        plan_invalid(beat);
    endtask

    task test_standby();
      int wrap_sweep;
      int change_sweep;
      int below_sweep;
      int standby_sweep;
      int second_wrap_sweep;

      watchdog_cycles = 1200000;
      power_on(4);
      data_mode = DATA_RANDOM;
      configure_min_filter();
      next_trigger = next_beat + 6;

      // previous sweep number equal to the initialization tag
      // Bins 1 to 6 are missing from reset on, so they stay stale. At rank WINDOW - 1 a bin ranked against the
      // initialization contents would also show any history bit that initialization left set.
      repeat (255)
        sweep_with_hole(16);
      sweep_with_hole(512);
      plan_packet(next_beat + 100, packet(TYPE_RANK, WINDOW - 1));
      random_sweep(4096, 4096);
      wrap_sweep = last_sweep;
      plan_packet(next_beat + 100, packet(TYPE_RANK, 1));
      random_sweep(4096, 4096);

      // range change lasting exactly 256 sweeps
      short_sweeps(256);
      random_sweep(4096, 4096);
      change_sweep = last_sweep;

      // idle below the standby time keeps history, idle above it does not
      random_sweep(4096, 4096 + 70000);
      random_sweep(4096, 4096 + (1 << 20) + 5000);
      below_sweep = last_sweep;
      random_sweep(4096, 4096);
      standby_sweep = last_sweep;
      random_sweep(4096, 4096);
      drain();

      for (int s = wrap_sweep - 256; s < wrap_sweep; s++)
        for (int c = 0; c < 4; c++)
          expect_missing_one(s, c, 1, 6, 6, "bins missing since reset");
      expect_fresh(wrap_sweep, 0, 511, 506, "bins missing since reset");
      for (int c = 0; c < 4; c++)
        expect_fresh_one(wrap_sweep, c, 1, 6, 0, "bins missing since reset");
      expect_fresh(wrap_sweep, 512, 4095, 0, "bins missing since reset");
      expect_fresh(wrap_sweep + 1, 0, 4095, 4096, "bins restarted");
      expect_fresh(change_sweep, 0, 511, 512, "range change of 256 sweeps");
      expect_fresh(change_sweep, 512, 4095, 0, "range change of 256 sweeps");
      expect_fresh(below_sweep, 0, 4095, 4096, "idle below the standby time");
      expect_fresh(standby_sweep, 0, 4095, 0, "standby");
      expect_fresh(standby_sweep + 1, 0, 4095, 4096, "after standby");
      if (model.standby_clears != 1)
        fail($sformatf("scenario standby: %0d standby clears", model.standby_clears));

      // one sweep later in the tag sequence, with bins 16 to 511 never written since reset
      reset_and_wait(4);
      configure_min_filter();
      next_trigger = next_beat + 6;
      short_sweeps(257);
      random_sweep(4096, 4096);
      second_wrap_sweep = last_sweep;
      random_sweep(4096, 4096);
      drain();

      expect_fresh(second_wrap_sweep - 1, 0, 15, 16, "bins above the short sweeps");
      expect_fresh(second_wrap_sweep - 1, 16, 511, 0, "bins above the short sweeps");
      expect_fresh(second_wrap_sweep, 0, 511, 512, "one sweep later");
      expect_fresh(second_wrap_sweep, 512, 4095, 0, "one sweep later");
      expect_tallies();
    endtask

    task test_early();
      int first;
      int cut;
      int resumed;
      int gap_first;
      int gaps[10] = '{1, 3, 5, 7, 2, 4, 9, 15, 127, 129};

      watchdog_cycles = 70000;
      power_on(4);
      data_mode = DATA_RANDOM;
      configure_min_filter();
      next_trigger = next_beat + 6;

      // odd early ends back to back
      random_sweep(4096, 4001);
      first = last_sweep;
      repeat (5)
        random_sweep(4096, 4001);
      random_sweep(4096, 4096);
      random_sweep(512, 511);
      random_sweep(512, 511);
      random_sweep(512, 509);
      random_sweep(512, 17);
      random_sweep(512, 33);
      random_sweep(512, 510);
      random_sweep(512, 512);

      // triggers 16 apart
      repeat (24)
        random_sweep(512, 16);

      // a trigger 15 after the last accepted one is rejected and the sweep goes on
      random_sweep(512, 21);
      cut = last_sweep;
      plan_header(next_trigger - 6, 512, random_order(), random_offsets());
      expected_errors++;
      random_sweep(512, 16);
      random_sweep(512, 512);
      resumed = last_sweep;
      plan_header(next_beat + 15, 512, random_order(), random_offsets());
      expected_errors++;

      // odd and even idle gaps between sweeps
      random_sweep(512, 512);
      gap_first = last_sweep;
      foreach (gaps[k])
        random_sweep(512, 512 + gaps[k]);
      random_sweep(512, 512);
      random_sweep(512, 512);
      drain();

      for (int s = first + 2; s < first + 6; s++) begin
        expect_bins(s, 4001, "odd early end");
        expect_fresh(s, 0, 3999, 4000, "odd early end");
        for (int c = 0; c < 4; c++)
          expect_missing_one(s, c, 4000, 4000, 1, "dropped bin");
      end
      expect_fresh(first + 6, 0, 3999, 4000, "after odd early ends");
      expect_fresh(first + 6, 4000, 4095, 0, "after odd early ends");
      expect_bins(cut, 21, "trigger 15 apart");
      for (int c = 0; c < 4; c++)
        expect_missing_one(cut, c, 20, 20, 1, "trigger 15 apart");
      expect_bins(resumed, 512, "trigger 15 apart");
      for (int s = gap_first + 1; s <= gap_first + 12; s++)
        expect_fresh(s, 0, 511, 512, "idle gap");
      expect_tallies();
    endtask

    task test_align();
      int first;
      int after_gap;
      int invalid_gap;
      longint gap_start;

      watchdog_cycles = 40000;
      data_mode = DATA_RANDOM;
      start_reset(4);

      // first sweep after reset reads beats from before its header and before out_ready
      sweep_at_ready(512, 512, order_of(0, 1, 2, 3), offsets_of(127, 0, 64, 1));
      first = last_sweep;
      sweep(512, 512, random_order(), offsets_of(0, 0, 0, 0));
      sweep(512, 512, random_order(), offsets_of(127, 127, 127, 127));
      sweep(512, 512, random_order(), offsets_of(0, 40, 80, 127));
      sweep(512, 512, random_order(), offsets_of(127, 0, 127, 0));
      sweep(512, 512, random_order(), offsets_of(1, 126, 2, 125));

      // raw samples from here on, so every bin shows its beat
      plan_packet(next_beat + 50, packet(TYPE_CONTROL, 0));
      sweep(512, 512 + 200, random_order(), random_offsets());

      // gaps longer than, equal to and shorter than the buffer
      sweep(512, 512 + 129, order_of(2, 0, 3, 1), offsets_of(0, 40, 80, 127));
      after_gap = last_sweep;
      sweep(512, 512 + 128, random_order(), offsets_of(127, 127, 127, 127));
      sweep(512, 512 + 127, random_order(), offsets_of(127, 0, 127, 0));
      sweep(512, 512 + 150, random_order(), offsets_of(90, 30, 127, 0));
      gap_start = next_trigger - 150;
      for (longint beat = gap_start + 10; beat < gap_start + 144; beat++)
        plan_invalid(beat);
      sweep(512, 512, order_of(0, 1, 2, 3), offsets_of(127, 100, 64, 0));
      invalid_gap = last_sweep;

      plan_packet(next_beat + 50, packet(TYPE_CONTROL, 1));
      repeat (4)
        random_sweep(512, 512);
      drain();

      expect_missing_one(first, 0, 0, 511, 121, "offset 127 after reset");
      expect_missing_one(first, 1, 0, 511, 0, "offset 0 after reset");
      expect_missing_one(first, 2, 0, 511, 58, "offset 64 after reset");
      expect_missing_one(first, 3, 0, 511, 0, "offset 1 after reset");
      for (int c = 0; c < 4; c++)
        expect_missing_one(after_gap, c, 0, 511, 0, "gap of 200 beats");
      expect_missing_one(invalid_gap, 0, 0, 511, 121, "invalid beats in a gap");
      expect_missing_one(invalid_gap, 1, 0, 511, 94, "invalid beats in a gap");
      expect_missing_one(invalid_gap, 2, 0, 511, 58, "invalid beats in a gap");
      expect_missing_one(invalid_gap, 3, 0, 511, 0, "invalid beats in a gap");
      expect_tallies();
    endtask

    task test_missing();
      bit [7:0]  order;
      bit [27:0] offsets;
      int        build;
      int        holes;
      int        after_holes;
      int        tail;
      int        after_tail;
      int        no_first;
      int        skipped;
      int        after_skip;
      int        marked;
      longint    trigger;

      watchdog_cycles = 40000;
      power_on(4);
      data_mode = DATA_RANDOM;
      configure_min_filter();
      next_trigger = next_beat + 140;

      // carrier 2 in slot 1 at offset 40
      order = order_of(0, 2, 1, 3);
      offsets = offsets_of(0, 40, 80, 127);
      sweep(1024, 1024, order, offsets);
      build = last_sweep;

      // bin 0 of carrier 2 and of carrier 0 missing, single holes and a burst
      trigger = next_trigger;
      plan_invalid(trigger - 40);
      plan_invalid(trigger);
      for (int k = 0; k < 10; k++)
        plan_invalid(trigger + 100 + 40 * k + k % 3);
      for (int k = 0; k < 20; k++)
        plan_invalid(trigger + 600 + k);
      sweep(1024, 1024, order, offsets);
      holes = last_sweep;
      sweep(1024, 1024, order, offsets);
      after_holes = last_sweep;

      // the last ten beats of a sweep missing, so its highest written bin is lower
      sweep(1024, 1044, order, offsets);
      tail = last_sweep;
      for (longint beat = next_trigger - 30; beat < next_trigger - 20; beat++)
        plan_invalid(beat);
      sweep(1024, 1024, order, offsets);
      after_tail = last_sweep;

      // bin 0 missing for every carrier
      for (int j = 0; j < 4; j++)
        plan_invalid(next_trigger - longint'(offsets[7*j +: 7]));
      sweep(1024, 1024, order, offsets);
      no_first = last_sweep;
      for (int k = 100; k < 150; k++)
        plan_invalid(next_trigger - 1024 + 2 * k);
      sweep(1024, 1024, order, offsets);
      sweep(1024, 1024, order, offsets);
      sweep(1024, 1024, order, offsets);

      // bins 2 to 9 missing for exactly 128 sweeps in a row, below the limit of 16, are stale
      sweep(512, 16, order, offsets_of(0, 0, 0, 0));
      repeat (128) begin
        sweep(512, 16, order, offsets_of(0, 0, 0, 0));
        for (longint beat = next_beat + 2; beat < next_beat + 10; beat++)
          plan_invalid(beat);
      end
      skipped = last_sweep;
      sweep(512, 512, order, offsets_of(0, 0, 0, 0));
      after_skip = last_sweep;

      // bins 0 and 1 missing after a gap of one beat
      // Their marks meet the held write-backs of bins 510 and 511 of the sweep before, which must be fresh when
      // this sweep reads them.
      trigger = next_trigger;
      plan_lanes(trigger + 510, 100);
      plan_lanes(trigger + 511, 100);
      sweep(512, 513, order, offsets_of(0, 0, 0, 0));
      trigger = next_trigger;
      plan_invalid(trigger);
      plan_invalid(trigger + 1);
      plan_lanes(trigger + 510, 4000);
      plan_lanes(trigger + 511, 4000);
      sweep(512, 512, order, offsets_of(0, 0, 0, 0));
      marked = last_sweep;
      drain();

      expect_missing_one(holes, 2, 0, 0, 1, "bin 0 of carrier 2");
      expect_missing_one(holes, 0, 0, 0, 1, "bin 0 of carrier 0");
      for (int c = 0; c < 4; c++) begin
        bit [4095:0] overlap;

        overlap = fresh_of(after_holes, c) & missing_of(holes, c);
        if (overlap != '0)
          fail($sformatf("scenario holes: carrier %0d fresh where the previous sweep was missing", c));
        expect_fresh_one(after_holes, c, 760, 1023, 264, "bins above the last missing range");
        expect_missing_one(no_first, c, 0, 0, 1, "bin 0 missing everywhere");
      end
      expect_fresh_one(after_tail, 0, 0, 1013, 1014 - count_range(missing_of(after_tail, 0), 0, 1013), "missing tail");
      expect_fresh_one(after_tail, 0, 1014, 1023, 0, "missing tail");
      for (int c = 0; c < 4; c++) begin
        expect_missing_one(skipped, c, 0, 15, 8, "bins missing for 128 sweeps");
        expect_fresh_one(after_skip, c, 0, 15, 8, "bins missing for 128 sweeps");
        expect_fresh_one(after_skip, c, 2, 9, 0, "bins missing for 128 sweeps");
        expect_missing_one(marked, c, 0, 1, 2, "marks after a gap of one beat");
        expect_fresh_one(marked, c, 2, 511, 510, "marks after a gap of one beat");
        if (replaced_bins_of(marked, c)[511:510] != 2'b11)
          fail($sformatf("scenario marks after a gap of one beat: carrier %0d bins 510 and 511 replaced %b", c,
                         replaced_bins_of(marked, c)[511:510]));
      end
      expect_tallies();
    endtask

    // a header with one flaw, planned from its first beat
    task plan_flawed(longint start, int kind, output int rejections);
      longint    trigger;
      bit [7:0]  order;
      bit [27:0] offsets;

      trigger = start + 6;
      order = random_order();
      offsets = random_offsets();
      rejections = 1;
      case (kind)
        0: plan_header(trigger, 1023, order, offsets);
        1: plan_header(trigger, 510, order, offsets);
        2: plan_header(trigger, 0, order, offsets);
        3: plan_header(trigger, 4098, order, offsets);
        4: plan_header(trigger, 8190, order, offsets);
        5: plan_header(trigger, 4097, order, offsets);
        6: plan_header(trigger, 512, order_of(0, 0, 1, 2), offsets);
        7: plan_header(trigger, 512, order_of(3, 3, 3, 3), offsets);
        8, 9, 10, 11, 12: begin
          plan_header(trigger, 512, order, offsets, FLAW_INVALID, kind - 7);
          rejections = 1 + (5 - (kind - 7));
        end
        13, 14, 15, 16, 17: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, kind - 12, packet(TYPE_NONE, 0));
          rejections = 1 + (5 - (kind - 12));
        end
        18: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 2, packet(TYPE_LENGTH, 512));
          rejections = 4;
        end
        19: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 1, packet(TYPE_OFFSET, 5));
          rejections = 5;
        end
        20: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 4, packet(TYPE_ORDER, int'(order)));
          rejections = 2;
        end
        21: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 3, packet(TYPE_THRESHOLD, 4095));
          rejections = 3;
        end
        22: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 5, packet(TYPE_RANK, 11));
          rejections = 1;
        end
        23: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 2, packet(TYPE_CONTROL, 0));
          rejections = 4;
        end
        default: begin
          plan_header(trigger, 512, order, offsets, FLAW_PACKET, 1, packet(3'd7, 0));
          rejections = 5;
        end
      endcase
    endtask

    task test_config();
      int sweeps[16];

      watchdog_cycles = 30000;
      power_on(4);
      data_mode = DATA_RANDOM;
      next_trigger = next_beat + 6;

      // reset values, then a threshold written in mid-sweep
      random_sweep(512, 512);
      random_sweep(512, 512);
      sweeps[0] = last_sweep;
      plan_packet(next_beat + 200, packet(TYPE_THRESHOLD, 0));
      random_sweep(512, 512);
      sweeps[1] = last_sweep;
      plan_packet(next_beat + 100, packet(TYPE_THRESHOLD, 4095));
      random_sweep(512, 512);
      sweeps[2] = last_sweep;

      // ranks out of range are rejected and leave the rank as it was
      plan_packet(next_beat + 50, packet(TYPE_RANK, 0));
      plan_packet(next_beat + 51, packet(TYPE_RANK, WINDOW + 1));
      plan_packet(next_beat + 52, packet(TYPE_RANK, 15));
      plan_packet(next_beat + 60, packet(TYPE_THRESHOLD, 0));
      expected_errors += 3;
      random_sweep(512, 512);
      sweeps[3] = last_sweep;
      plan_packet(next_beat + 70, packet(TYPE_RANK, WINDOW));
      random_sweep(512, 512);
      sweeps[4] = last_sweep;
      plan_packet(next_beat + 70, packet(TYPE_RANK, 1));
      random_sweep(512, 512);
      sweeps[5] = last_sweep;

      // filter disabled, history kept
      plan_packet(next_beat + 300, packet(TYPE_CONTROL, 0));
      random_sweep(512, 512);
      sweeps[6] = last_sweep;
      plan_packet(next_beat + 300, packet(TYPE_CONTROL, 13'h1FFF));
      random_sweep(512, 512);
      sweeps[7] = last_sweep;

      // writes on the trigger beat and the two beats after it wait for the next header, writes just
      // before a header apply to it
      plan_packet(next_beat, packet(TYPE_CONTROL, 0));
      plan_packet(next_beat + 1, packet(TYPE_THRESHOLD, 4095));
      plan_packet(next_beat + 2, packet(TYPE_RANK, WINDOW));
      random_sweep(512, 512);
      sweeps[8] = last_sweep;
      plan_packet(next_trigger - 9, packet(TYPE_CONTROL, 1));
      plan_packet(next_trigger - 8, packet(TYPE_RANK, 1));
      plan_packet(next_trigger - 7, packet(TYPE_THRESHOLD, 0));
      random_sweep(512, 512);
      sweeps[9] = last_sweep;

      // malformed headers and stray packets inside a sweep, which goes on
      plan_header(next_beat + 15, 512, random_order(), random_offsets());
      expected_errors++;
      for (int kind = 0; kind < FLAW_KINDS; kind++) begin
        int rejections;

        plan_flawed(next_beat + 22 + 14 * kind, kind, rejections);
        expected_errors += rejections;
      end
      random_sweep(512, 512);
      sweeps[10] = last_sweep;
      plan_header(next_beat + 6, 512, random_order(), random_offsets());
      expected_errors++;
      plan_packet(next_beat + 20, packet(TYPE_ORDER, 8'hE4));
      plan_packet(next_beat + 21, packet(TYPE_OFFSET, 3));
      plan_packet(next_beat + 22, packet(3'd7, 13'h1FFF));
      plan_packet(next_beat + 23, packet(TYPE_RANK, 13));
      plan_packet(next_beat + 24, packet(TYPE_RANK, 14));
      expected_errors += 5;
      random_sweep(512, 512 + 300);
      sweeps[11] = last_sweep;

      // malformed headers between sweeps
      for (int kind = 0; kind < FLAW_KINDS; kind += 4) begin
        int rejections;

        plan_flawed(next_beat + 600 + 8 * kind, kind, rejections);
        expected_errors += rejections;
      end
      random_sweep(512, 512);
      sweeps[12] = last_sweep;
      random_sweep(512, 512);
      sweeps[13] = last_sweep;

      // threshold 0 with the default rank
      plan_packet(next_beat + 40, packet(TYPE_RANK, 6));
      random_sweep(512, 512);
      sweeps[14] = last_sweep;
      random_sweep(512, 512);
      sweeps[15] = last_sweep;
      drain();

      expect_replaced(sweeps[0], 1, "reset configuration");
      expect_replaced(sweeps[1], 1, "threshold 0");
      expect_replaced(sweeps[2], 0, "threshold 4095");
      expect_replaced(sweeps[3], 1, "rejected ranks");
      expect_replaced(sweeps[4], 0, "rank WINDOW");
      expect_replaced(sweeps[5], 1, "rank 1");
      expect_replaced(sweeps[6], 0, "filter disabled");
      expect_fresh(sweeps[7], 0, 511, 512, "history kept while disabled");
      expect_replaced(sweeps[7], 1, "filter enabled again");
      expect_replaced(sweeps[8], 0, "writes on and after the trigger beat");
      expect_replaced(sweeps[9], 1, "writes before the header");
      expect_replaced(sweeps[10], 1, "packets inside a header discarded");
      expect_replaced(sweeps[11], 1, "after stray packets");
      expect_replaced(sweeps[13], 1, "after malformed headers");
      expect_replaced(sweeps[14], 1, "threshold 0 rank 6");
      expect_tallies();
    endtask

    task random_extra(longint first, longint last);
      int kind;

      kind = below(10);
      for (int attempt = 0; attempt < 4; attempt++) begin
        longint beat;

        if (last - first < 8)
          return;
        beat = first + longint'(below(int'(last - first - 7)));
        if (kind < 6 && beats_free(beat, 1)) begin
          case (kind)
            0: plan_packet(beat, packet(TYPE_THRESHOLD, below(2) == 0 ? 64 * below(4) : below(4096)));
            1: plan_packet(beat, packet(TYPE_RANK, between(1, WINDOW)));
            2: plan_packet(beat, packet(TYPE_CONTROL, below(8) == 0 ? 0 : int'(random32() | 1)));
            3: plan_packet(beat, packet(TYPE_THRESHOLD, below(2) == 0 ? 0 : 4095));
            4: plan_packet(beat, packet(TYPE_RANK, below(2) == 0 ? 0 : between(WINDOW + 1, 15)));
            default: begin
            bit [2:0] kind_stray;

            kind_stray = (below(3) == 0) ? 3'd7 : 3'(TYPE_ORDER + below(2));
            plan_packet(beat, packet(kind_stray, below(8192)));
          end
          endcase
          return;
        end
        if (kind >= 6 && beats_free(beat, 7)) begin
          int rejections;

          plan_flawed(beat, below(FLAW_KINDS), rejections);
          return;
        end
      end
    endtask

    task test_random();
      longint finish_beat;

      watchdog_cycles = 80000;
      expected_errors = -1;
      power_on(4);
      missing_permille = 6;
      interference_permille = 20;
      replaced_floor = 2000;
      finish_beat = next_beat + 60000;
      next_trigger = next_beat + between(6, 200);

      while (next_trigger < finish_beat) begin
        int length;
        int spacing;

        length = (below(4) == 0) ? 2 * between(256, 2048) : 2 * between(256, 640);
        case (below(10))
          0, 1, 2: spacing = length;
          3, 4: spacing = length + between(1, 9);
          5: spacing = length + between(10, 300);
          6, 7, 8: spacing = between(16, length - 1);
          default: spacing = length + between(129, 400);
        endcase
        data_mode = (below(5) < 3) ? DATA_SCENE : DATA_RANDOM;
        random_sweep(length, spacing);
        repeat (below(5))
          random_extra(next_beat + 1, next_trigger - 7);
      end
      drain();
      expect_tallies();
      $display("random run: %0d sweeps, %0d rejections, fresh %0d replaced %0d missing %0d on carrier 0",
               model.sweeps_accepted, model.errors_total, model.fresh_total[0], model.replaced_total[0],
               model.missing_total[0]);
    endtask

    task test_resets();
      int     defaults_sweep;
      int     after_traffic;
      int     first_delay;
      longint stray;

      watchdog_cycles = 90000;
      data_mode = DATA_RANDOM;

      // power on at the minimum length, packets on the first beat after release and before out_ready
      start_reset(3);
      plan_header(reset_release_at + 6, 512, random_order(), random_offsets());
      plan_packet(reset_release_at + 40, packet(3'd7, 0));
      plan_packet(reset_release_at + 41, packet(TYPE_THRESHOLD, 4095));
      plan_packet(reset_release_at + 2000, packet(TYPE_ORDER, 8'hE4));

      // a header on the first beat with out_ready high
      sweep_at_ready(512, 512, order_of(0, 1, 2, 3), offsets_of(127, 5, 64, 0));
      first_delay = int'(ready_delay);
      random_sweep(512, 512);
      defaults_sweep = last_sweep;

      // mid-traffic, with a header half sent and a write pending
      random_sweep(1024, 1024);
      plan_packet(next_beat + 30, packet(TYPE_THRESHOLD, 4095));
      plan_header(next_beat + 309, 512, random_order(), random_offsets());
      run_until(next_beat + 305);
      start_reset(3);
      sweep_at_ready(512, 512, random_order(), random_offsets());
      random_sweep(512, 512);
      after_traffic = last_sweep;
      random_sweep(512, 512);

      // at each word of a header and on its trigger beat
      for (int phase = 0; phase < 7; phase++) begin
        plan_header(next_trigger, 512, random_order(), random_offsets());
        run_until(next_trigger - 6 + phase);
        start_reset(3);

        // the rest of the header, or a new one, on the first beats after release
        if (reset_release_at >= next_trigger)
          plan_header(reset_release_at + 6, 512, random_order(), random_offsets());
        sweep_at_ready(512, 512, random_order(), random_offsets());
        expected_sweeps += (phase == 6) ? 1 : 0;
      end

      // with bins still in the pipeline
      random_sweep(512, 512 + 100);
      run_until(next_trigger - 100 + 5);
      start_reset(3);
      wait_ready();

      // a rejection decided just before the reset, and one just before that shows
      send_packet(packet(3'd7, 0));
      start_reset(3);
      wait_ready();
      send_packet(packet(3'd7, 0));
      idle(1);
      start_reset(3);
      wait_ready();
      expected_errors += 2;

      // alone while idle, longer than the minimum, and again during initialization
      idle(100);
      start_reset(40);
      idle(1000);
      start_reset(3);
      wait_ready();

      // a whole header before out_ready rises
      idle(20);
      start_reset(3);
      plan_header(reset_release_at + first_delay, 512, random_order(), random_offsets());
      stray = reset_release_at + first_delay - 20;
      plan_packet(stray, packet(3'd7, 0));
      wait_ready();
      if (ready_delay != first_delay)
        fail($sformatf("out_ready delay %0d after %0d before", ready_delay, first_delay));
      next_trigger = next_beat + 16;
      random_sweep(512, 512);
      random_sweep(512, 512);
      drain();

      expect_replaced(defaults_sweep, 1, "packets before out_ready ignored");
      expect_replaced(after_traffic, 1, "configuration reset");
      expect_bins(defaults_sweep - 1, 512, "header on the first ready beat");
      expect_tallies();
      $display("resets: %0d, out_ready %0d cycles after release", resets_done, first_delay);
    endtask

    // every lane of beat t set to one sample, so with offsets 0 bin t - T0 of every carrier has it
    function void plan_lanes(longint beat, int value);
      for (int j = 0; j < 4; j++)
        lane_plan[beat * 4 + j] = 12'(value);
    endfunction

    // Bins missing for 256 sweeps in a row come back stale like those missing for 255, however the partition
    // numbers its sweeps. Rank 1 and threshold 0 with a low old history and a high new sample make a fresh bin
    // and a stale one differ at the ports: replaced by the old 100 or passed. Sweeps are cut after 16 bins, and
    // bins 10 to 15 share their beats with the next header's words.
    task missing_256_sweeps();
      bit [7:0]  order;
      bit [27:0] offsets;
      int        gap_256[2] = '{4, 7};
      int        gap_255[2] = '{5, 8};
      int        written;
      int        back_255;
      int        back_256;
      longint    trigger;

      power_on(4);
      data_mode = DATA_RANDOM;
      configure_min_filter();
      next_trigger = next_beat + 6;
      order = random_order();
      offsets = offsets_of(0, 0, 0, 0);

      // the sweep before the gap writes the four bins with sample 100 into all ten history entries
      trigger = next_trigger;
      foreach (gap_256[k])
        plan_lanes(trigger + gap_256[k], 100);
      foreach (gap_255[k])
        plan_lanes(trigger + gap_255[k], 100);
      sweep(512, 16, order, offsets);
      written = last_sweep;

      // 255 sweeps with all four bins missing, then one with only the pair for 256 missing
      repeat (256) begin
        trigger = next_trigger;
        foreach (gap_256[k])
          plan_invalid(trigger + gap_256[k]);
        if (last_sweep - written < 255) begin
          foreach (gap_255[k])
            plan_invalid(trigger + gap_255[k]);
        end else begin
          foreach (gap_255[k])
            plan_lanes(trigger + gap_255[k], 4000);
        end
        sweep(512, 16, order, offsets);
      end
      back_255 = last_sweep;

      // all bins present again, then 4,000 once more, which rank 1 passes only on a history restarted at 4,000
      trigger = next_trigger;
      foreach (gap_256[k])
        plan_lanes(trigger + gap_256[k], 4000);
      sweep(512, 16, order, offsets);
      back_256 = last_sweep;
      trigger = next_trigger;
      foreach (gap_256[k])
        plan_lanes(trigger + gap_256[k], 4000);
      sweep(512, 512, order, offsets);
      drain();

      if (back_255 - written != 256 || back_256 - written != 257)
        fail($sformatf("bench plan: sweeps %0d %0d %0d", written, back_255, back_256));
      for (int c = 0; c < 4; c++) begin
        for (int s = written + 1; s <= back_255; s++) begin
          foreach (gap_256[k])
            expect_missing_one(s, c, gap_256[k], gap_256[k], 1, "missing for 256 sweeps");
          if (s < back_255)
            foreach (gap_255[k])
              expect_missing_one(s, c, gap_255[k], gap_255[k], 1, "missing for 255 sweeps");
        end
        foreach (gap_255[k]) begin
          expect_missing_one(back_255, c, gap_255[k], gap_255[k], 0, "back after 255 sweeps");
          expect_fresh_one(back_255, c, gap_255[k], gap_255[k], 0, "back after 255 sweeps");
          if (replaced_bins_of(back_255, c)[gap_255[k]])
            fail($sformatf("scenario back after 255 sweeps: carrier %0d bin %0d replaced", c, gap_255[k]));
        end
        expect_fresh_one(back_255, c, 0, 15, 12, "back after 255 sweeps");
        foreach (gap_256[k]) begin
          expect_missing_one(back_256, c, gap_256[k], gap_256[k], 0, "back after 256 sweeps");
          expect_fresh_one(back_256, c, gap_256[k], gap_256[k], 0, "back after 256 sweeps");
          if (replaced_bins_of(back_256, c)[gap_256[k]])
            fail($sformatf("scenario back after 256 sweeps: carrier %0d bin %0d replaced", c, gap_256[k]));
          expect_fresh_one(back_256 + 1, c, gap_256[k], gap_256[k], 1, "history restarted");
          if (replaced_bins_of(back_256 + 1, c)[gap_256[k]])
            fail($sformatf("scenario history restarted: carrier %0d bin %0d replaced", c, gap_256[k]));
        end
        expect_fresh_one(back_256, c, 0, 15, 14, "back after 256 sweeps");
        expect_fresh_one(back_256 + 1, c, 0, 15, 16, "history restarted");
      end
    endtask

    // Own echoes in 262 back-to-back sweeps at the reset settings (threshold 64, rank 6), with bins 0 to 39
    // missing from reset on for 256 sweeps. In sweep 257 the previous sweep's 8-bit number is the initialization
    // tag again, and no echo may be ranked against the zeros of initialization. Beats outside a sweep carry noise
    // of 0 to 30.
    task echoes_from_reset();
      int first;

      reset_and_wait(3);
      data_mode = DATA_ECHO;
      noise_floor = 0;
      noise_span = 31;
      next_trigger = next_beat + 6;
      for (int k = 0; k < 262; k++) begin
        longint trigger;

        trigger = next_trigger;
        sweep(512, 512, random_order(), offsets_of(0, 0, 0, 0));
        if (k == 0)
          first = last_sweep;
        if (k < 256)
          for (int bin = 0; bin < 40; bin++)
            plan_invalid(trigger + bin);
      end
      drain();

      for (int k = 0; k < 262; k++) begin
        expect_replaced(first + k, 0, "own echoes");
        expect_unchanged(first + k, 0, 511, "own echoes");
        for (int c = 0; c < 4; c++) begin
          expect_missing_one(first + k, c, 0, 39, (k < 256) ? 40 : 0, "bins 0 to 39");
          expect_missing_one(first + k, c, 40, 511, 0, "bins 40 to 511");
        end
      end
      expect_fresh(first, 0, 511, 0, "first sweep after reset");
      expect_fresh(first + 1, 40, 511, 472, "bins 40 to 511");
      expect_fresh(first + 256, 0, 39, 0, "bins 0 to 39 never written since reset");
      expect_fresh(first + 256, 40, 511, 472, "bins 40 to 511");
      for (int k = 257; k < 262; k++)
        expect_fresh(first + k, 0, 511, 512, "bins 0 to 39 written again");
    endtask

    // A 4,096-bin sweep after 255 sweeps of 16 bins from reset, with bins 16 to 4,089 missing, then a second
    // 4,096-bin sweep whose previous sweep number is the initialization tag. Bins 4,090 to 4,095 carry the next
    // header's words. At the reset settings an echo ranked against the zeros of initialization leaves as 0.
    task long_sweep_from_reset();
      int     gap_sweep;
      longint trigger;

      reset_and_wait(3);
      data_mode = DATA_ECHO;
      next_trigger = next_beat + 6;
      repeat (255)
        sweep(512, 16, random_order(), offsets_of(0, 0, 0, 0));
      trigger = next_trigger;
      sweep(4096, 4096, random_order(), offsets_of(0, 0, 0, 0));
      gap_sweep = last_sweep;
      for (longint beat = trigger + 16; beat < trigger + 4090; beat++)
        plan_invalid(beat);
      sweep(4096, 4096, random_order(), offsets_of(0, 0, 0, 0));
      drain();

      for (int s = gap_sweep - 255; s <= gap_sweep + 1; s++) begin
        expect_replaced(s, 0, "own echoes");
        expect_unchanged(s, 0, 4095, "own echoes");
      end
      for (int c = 0; c < 4; c++) begin
        expect_missing_one(gap_sweep, c, 16, 4089, 4074, "long gap");
        expect_missing_one(gap_sweep, c, 0, 4095, 4074, "long gap");
        expect_missing_one(gap_sweep + 1, c, 0, 4095, 0, "sweep after the long gap");
      end
      expect_bins(gap_sweep, 4096, "long gap");
      expect_fresh(gap_sweep, 0, 4095, 16, "long gap");
      expect_bins(gap_sweep + 1, 4096, "sweep after the long gap");
      expect_fresh(gap_sweep + 1, 16, 4089, 0, "bins never written since reset");
      expect_fresh(gap_sweep + 1, 0, 15, 16, "sweep after the long gap");
      expect_fresh(gap_sweep + 1, 4090, 4095, 6, "sweep after the long gap");
    endtask

    task test_alias();
      watchdog_cycles = 170000;
      missing_256_sweeps();
      echoes_from_reset();
      long_sweep_from_reset();
      expect_tallies();
    endtask

    // a trigger offset beats from the cycle of the standby clear, that is 2^20 + offset beats after the last
    // accepted trigger (specification, freshness). From offset 0 on the clear still goes out and the new
    // sweep sees all history as stale (interface, when requests meet); before it the trigger restarts the
    // count, no clear goes out and the history is fresh. The beats between are quiet, with in_valid low.
    task standby_collision(int offset);
      int ahead;
      int at_clear;
      int clears;

      // the first sweep may read beats from before out_ready, the second builds the history of all 512 bins
      clears = model.standby_clears;
      random_sweep(512, 512);
      random_sweep(512, 512);
      random_sweep(512, int'(STANDBY_CYCLES) + offset);
      ahead = last_sweep;
      quiet_start = next_beat + 600;
      quiet_end = next_trigger - 300;
      random_sweep(512, 512);
      at_clear = last_sweep;
      random_sweep(512, 512);
      drain();

      expect_fresh(ahead, 0, 511, 512, $sformatf("offset %0d, sweep before the standby", offset));
      expect_fresh(at_clear, 0, 511, (offset >= 0) ? 0 : 512, $sformatf("offset %0d, sweep at the clear", offset));
      expect_replaced(at_clear, offset < 0, $sformatf("offset %0d, sweep at the clear", offset));
      expect_fresh(at_clear + 1, 0, 511, 512, $sformatf("offset %0d, sweep after", offset));
      if (model.standby_clears - clears != ((offset >= 0) ? 1 : 0))
        fail($sformatf("scenario offset %0d: %0d standby clears", offset, model.standby_clears - clears));
    endtask

    // +offset=K puts the trigger K cycles from the standby clear, one standby a run (about 2^20 cycles)
    task test_collision();
      int offset;

      if (!$value$plusargs("offset=%d", offset))
        offset = 0;
      watchdog_cycles = int'(STANDBY_CYCLES) + 16000;
      power_on(4);
      data_mode = DATA_RANDOM;
      configure_min_filter();
      next_trigger = next_beat + 6;
      standby_collision(offset);
      expect_tallies();
      $display("collision: trigger %0d cycles from the standby clear, %0d standby clears", offset,
               model.standby_clears);
    endtask

    task run();
      case (test_name)
        "workload": test_workload();
        "idle": test_idle();
        "standby": test_standby();
        "early": test_early();
        "align": test_align();
        "missing": test_missing();
        "config": test_config();
        "random": test_random();
        "resets": test_resets();
        "alias": test_alias();
        "collision": test_collision();
        default: fail($sformatf("no run named %s", test_name));
      endcase
      drain();
    endtask

  endclass

endpackage
