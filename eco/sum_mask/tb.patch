--- a/tb/irf_tb.sv
+++ b/tb/irf_tb.sv
@@ -346,6 +346,10 @@
           bench.ready_hook = 0;
           bench.plan_header(bench.next_beat + 6, bench.hook_length, bench.hook_order, bench.hook_offsets);
         end
+        if (bench.ready_write) begin
+          bench.ready_write = 0;
+          bench.plan_packet(bench.next_beat, bench.ready_word);
+        end
       end
       drive();
     end
--- a/tb/irf_tests.sv
+++ b/tb/irf_tests.sv
@@ -42,6 +42,8 @@
     int        hook_length;
     bit [7:0]  hook_order;
     bit [27:0] hook_offsets;
+    bit        ready_write;
+    bit [15:0] ready_word;
 
     // stimulus plan
     bit [15:0]       packet_plan[longint];
@@ -76,6 +78,11 @@
     int          replaced_count[longint];
     int          bin_count[int];
 
+    // carriers left out of the sum, per sweep, and the bins where that took a value out
+    bit [4095:0] excluded_map[longint];
+    bit [3:0]    exclude_of_sweep[int];
+    bit          exclude_varied[int];
+
     function new();
       model = new();
       test_name = "";
@@ -94,6 +101,8 @@
       hook_length = 512;
       hook_order = 8'hE4;
       hook_offsets = '0;
+      ready_write = 0;
+      ready_word = '0;
       data_mode = DATA_NOISE;
       noise_floor = 150;
       noise_span = 60;
@@ -286,6 +295,7 @@
           missing_map[key] = '0;
           replaced_map[key] = '0;
           replaced_count[key] = 0;
+          excluded_map[key] = '0;
         end
         if (data_mode == DATA_ECHO && !expected.missing[c])
           altered_map[key][expected.bin] = expected.value[c] != 12'(echo_sample(c, expected.bin,
@@ -295,10 +305,17 @@
         replaced_map[key][expected.bin] = expected.replaced[c];
         if (expected.replaced[c])
           replaced_count[key]++;
+        excluded_map[key][expected.bin] = expected.exclude[c] && !expected.missing[c]
+                                           && expected.value[c] != '0;
       end
-      if (!bin_count.exists(expected.sweep))
+      if (!bin_count.exists(expected.sweep)) begin
         bin_count[expected.sweep] = 0;
+        exclude_of_sweep[expected.sweep] = expected.exclude;
+        exclude_varied[expected.sweep] = 0;
+      end
       bin_count[expected.sweep]++;
+      if (expected.exclude != exclude_of_sweep[expected.sweep])
+        exclude_varied[expected.sweep] = 1;
     endfunction
 
     // waiting
@@ -537,6 +554,40 @@
                        what, sweep_index, carrier, total, low, high, count));
     endfunction
 
+    function bit [4095:0] excluded_of(int sweep_index, int carrier);
+      longint key;
+
+      key = longint'(sweep_index) * 4 + carrier;
+      return excluded_map.exists(key) ? excluded_map[key] : '0;
+    endfunction
+
+    // every bin of the sweep under one mask, and every present bin of an excluded carrier taken out of the sum
+    function void expect_exclude(int sweep_index, bit [3:0] mask, int low, int high, string what);
+      if (!bin_count.exists(sweep_index)) begin
+        fail($sformatf("scenario %s: sweep %0d has no bins", what, sweep_index));
+        return;
+      end
+      if (exclude_varied[sweep_index])
+        fail($sformatf("scenario %s: sweep %0d changes its mask within the sweep", what, sweep_index));
+      else if (exclude_of_sweep[sweep_index] != mask)
+        fail($sformatf("scenario %s: sweep %0d excludes %b, not %b", what, sweep_index,
+                       exclude_of_sweep[sweep_index], mask));
+      for (int c = 0; c < 4; c++) begin
+        int present;
+        int total;
+
+        present = (high - low + 1) - count_range(missing_of(sweep_index, c), low, high);
+        total = count_range(excluded_of(sweep_index, c), low, high);
+        if (total != (mask[c] ? present : 0) || (mask[c] && present == 0))
+          fail($sformatf("scenario %s: sweep %0d carrier %0d left out of the sum in %0d of %0d present bins in %0d to %0d",
+                         what, sweep_index, c, total, present, low, high));
+      end
+    endfunction
+
+    function bit [15:0] control_word(bit [3:0] exclude, bit enable = 1'b1, bit [7:0] ignored = '0);
+      return {TYPE_CONTROL, ignored, exclude, enable};
+    endfunction
+
     task configure_min_filter();
       send_packet(packet(TYPE_RANK, 1));
       send_packet(packet(TYPE_THRESHOLD, 0));
@@ -992,7 +1043,9 @@
       plan_packet(next_beat + 300, packet(TYPE_CONTROL, 0));
       random_sweep(512, 512);
       sweeps[6] = last_sweep;
-      plan_packet(next_beat + 300, packet(TYPE_CONTROL, 13'h1FFF));
+
+      // enabled again with the ignored bits 12 to 5 set
+      plan_packet(next_beat + 300, packet(TYPE_CONTROL, 13'h1FE1));
       random_sweep(512, 512);
       sweeps[7] = last_sweep;
 
@@ -1060,6 +1113,7 @@
       expect_replaced(sweeps[6], 0, "filter disabled");
       expect_fresh(sweeps[7], 0, 511, 512, "history kept while disabled");
       expect_replaced(sweeps[7], 1, "filter enabled again");
+      expect_exclude(sweeps[7], 4'h0, 0, 511, "ignored control bits");
       expect_replaced(sweeps[8], 0, "writes on and after the trigger beat");
       expect_replaced(sweeps[9], 1, "writes before the header");
       expect_replaced(sweeps[10], 1, "packets inside a header discarded");
@@ -1458,6 +1512,265 @@
                model.standby_clears);
     endtask
 
+    // sum exclusion as software sees it: reset value, single carriers, all four, writes in mid-sweep and on the
+    // trigger beat, rejected and interrupted headers, missing bins of excluded carriers
+    task test_exclude();
+      int        defaults;
+      int        alone[4];
+      int        everything;
+      int        on_trigger;
+      int        after_bad_length;
+      int        after_short;
+      int        after_interrupt;
+      int        holes;
+      int        cleared;
+      int        rejections;
+      bit [7:0]  order;
+      bit [27:0] offsets;
+      longint    trigger;
+
+      watchdog_cycles = 30000;
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      next_trigger = next_beat + 140;
+
+      // no write since reset, then one carrier at a time, each written in the sweep before
+      random_sweep(512, 512);
+      defaults = last_sweep;
+      for (int c = 0; c < 4; c++) begin
+        plan_packet(next_beat + 100 + 100 * c, control_word(4'(1 << c)));
+        random_sweep(512, 512);
+        alone[c] = last_sweep;
+      end
+
+      // all four, written on the beat before the header with the ignored bits set
+      plan_packet(next_trigger - 7, control_word(4'hF, 1'b1, 8'hA5));
+      random_sweep(512, 512);
+      everything = last_sweep;
+
+      // a write on the trigger beat waits for the next header
+      plan_packet(next_beat, control_word(4'h5));
+      random_sweep(512, 512);
+      on_trigger = last_sweep;
+
+      // a write, then a header rejected for its length in mid-sweep
+      plan_packet(next_beat + 50, control_word(4'hA));
+      plan_header(next_beat + 206, 1023, random_order(), random_offsets());
+      expected_errors++;
+      random_sweep(512, 512);
+      after_bad_length = last_sweep;
+
+      // a write, then a header only 15 beats after the trigger
+      plan_packet(next_beat + 1, control_word(4'h3));
+      plan_header(next_beat + 15, 512, random_order(), random_offsets());
+      expected_errors++;
+      random_sweep(512, 512);
+      after_short = last_sweep;
+
+      // a write that interrupts a header is discarded with it, so the mask stays 3
+      plan_header(next_beat + 206, 512, random_order(), random_offsets(), FLAW_PACKET, 2, control_word(4'hC));
+      expected_errors += 4;
+      random_sweep(512, 512 + 300);
+      after_interrupt = last_sweep;
+
+      // in the idle gap: a write, a header with an odd length, then missing beats around the next trigger
+      trigger = next_trigger;
+      plan_packet(trigger - 250, control_word(4'h9, 1'b1, 8'hFF));
+      plan_flawed(trigger - 200, 0, rejections);
+      expected_errors += rejections;
+      order = order_of(3, 1, 0, 2);
+      offsets = offsets_of(0, 20, 40, 60);
+      plan_invalid(trigger - 40);
+      plan_invalid(trigger);
+      for (longint beat = trigger + 100; beat < trigger + 110; beat++)
+        plan_invalid(beat);
+      sweep(512, 512, order, offsets);
+      holes = last_sweep;
+
+      // back to every carrier
+      plan_packet(next_beat + 300, control_word(4'h0, 1'b1, 8'hFF));
+      random_sweep(512, 512);
+      cleared = last_sweep;
+      drain();
+
+      expect_exclude(defaults, 4'h0, 0, 511, "reset value");
+      for (int c = 0; c < 4; c++) begin
+        expect_exclude(alone[c], 4'(1 << c), 0, 511, $sformatf("carrier %0d alone", c));
+        expect_bins(alone[c], 512, $sformatf("carrier %0d alone", c));
+      end
+      expect_exclude(everything, 4'hF, 0, 511, "all four");
+      expect_replaced(everything, 1, "all four");
+      expect_exclude(on_trigger, 4'h5, 0, 511, "write on the trigger beat");
+      expect_bins(on_trigger, 512, "header with a bad length");
+      expect_exclude(after_bad_length, 4'hA, 0, 511, "header with a bad length");
+      expect_bins(after_bad_length, 512, "header 15 beats after the trigger");
+      expect_exclude(after_short, 4'h3, 0, 511, "header 15 beats after the trigger");
+      expect_exclude(after_interrupt, 4'h3, 0, 511, "write inside a header");
+      expect_exclude(holes, 4'h9, 0, 511, "missing bins of excluded carriers");
+      expect_missing_one(holes, 3, 0, 0, 1, "bin 0 of carrier 3");
+      expect_missing_one(holes, 0, 0, 0, 1, "bin 0 of carrier 0");
+      expect_missing_one(holes, 3, 100, 109, 10, "burst on carrier 3");
+      expect_missing_one(holes, 0, 140, 149, 10, "burst on carrier 0");
+      for (int c = 0; c < 3; c++)
+        expect_missing_one(holes, c, 100, 109, 0, "burst on carrier 3 alone");
+      expect_missing_one(holes, 1, 120, 129, 10, "burst on carrier 1");
+      expect_exclude(cleared, 4'h0, 0, 511, "every carrier again");
+      expect_tallies();
+    endtask
+
+    // mask changes against sweep timing: triggers 16 beats apart, early ends and resets
+    task test_exclude_timing();
+      bit [3:0] masks[8] = '{4'h1, 4'h8, 4'h6, 4'h9, 4'h0, 4'hF, 4'h2, 4'h4};
+      int       places[3] = '{0, 4, 9};
+      int       chain[8];
+      int       odd_cut;
+      int       even_cut;
+      int       short_cut;
+      int       after_cut;
+      int       at_ready;
+      int       before_reset;
+      int       after_write;
+      int       kept;
+
+      watchdog_cycles = 30000;
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      next_trigger = next_beat + 140;
+
+      // triggers 16 apart, each mask written between the two headers, the last sweep whole
+      plan_packet(next_trigger - 20, control_word(masks[0]));
+      for (int k = 0; k < 8; k++) begin
+        random_sweep(512, (k < 7) ? 16 : 512);
+        chain[k] = last_sweep;
+        if (k < 7)
+          plan_packet(next_beat + places[k % 3], control_word(masks[k + 1]));
+      end
+
+      // cut at 301, 200 and 17 bins, the mask changing at each cut
+      plan_packet(next_beat + 100, control_word(4'hB));
+      random_sweep(1024, 301);
+      odd_cut = last_sweep;
+      plan_packet(next_beat + 200, control_word(4'h3));
+      random_sweep(512, 200);
+      even_cut = last_sweep;
+      plan_packet(next_beat + 150, control_word(4'hC));
+      random_sweep(512, 17);
+      short_cut = last_sweep;
+      plan_packet(next_beat + 3, control_word(4'h6));
+      random_sweep(512, 512);
+      after_cut = last_sweep;
+
+      // reset in mid-sweep with a mask applied and another pending, a write on the first beat after release
+      plan_packet(next_beat + 50, control_word(4'hA));
+      run_until(next_beat + 200);
+      start_reset(3);
+      plan_packet(reset_release_at, control_word(4'hF));
+      sweep_at_ready(512, 512, random_order(), random_offsets());
+      at_ready = last_sweep;
+
+      // again, and a write on the first beat with out_ready high
+      plan_packet(next_beat + 100, control_word(4'h7));
+      random_sweep(512, 512);
+      before_reset = last_sweep;
+      run_until(next_beat + 250);
+      start_reset(3);
+      ready_word = control_word(4'hE);
+      ready_write = 1;
+      wait_ready();
+      next_trigger = next_beat + 6;
+      random_sweep(512, 512);
+      after_write = last_sweep;
+      random_sweep(512, 512);
+      kept = last_sweep;
+      drain();
+
+      for (int k = 0; k < 8; k++) begin
+        expect_exclude(chain[k], masks[k], 0, 15, $sformatf("triggers 16 apart, sweep %0d", k));
+        expect_bins(chain[k], (k < 7) ? 16 : 512, $sformatf("triggers 16 apart, sweep %0d", k));
+      end
+      expect_exclude(odd_cut, 4'hB, 0, 299, "odd early end");
+      expect_bins(odd_cut, 301, "odd early end");
+      for (int c = 0; c < 4; c++)
+        expect_missing_one(odd_cut, c, 300, 300, 1, "dropped bin");
+      expect_exclude(even_cut, 4'h3, 0, 199, "even early end");
+      expect_bins(even_cut, 200, "even early end");
+      expect_exclude(short_cut, 4'hC, 0, 15, "early end after 17 bins");
+      expect_bins(short_cut, 17, "early end after 17 bins");
+      expect_exclude(after_cut, 4'h6, 0, 150, "after early ends, reset in mid-sweep");
+      expect_exclude(at_ready, 4'h0, 0, 511, "header on the first ready beat");
+      expect_bins(at_ready, 512, "header on the first ready beat");
+      expect_exclude(before_reset, 4'h7, 0, 200, "second reset in mid-sweep");
+      expect_exclude(after_write, 4'hE, 0, 511, "write on the first ready beat");
+      expect_exclude(kept, 4'hE, 0, 511, "mask kept");
+      expect_tallies();
+    endtask
+
+    // a CFG_CONTROL write on the beat of the standby clear only changes the pending copy, which the next
+    // accepted header takes over, so the clear neither loses the write nor applies it early. +offset=K moves
+    // the write K beats from the clear.
+    task test_exclude_standby();
+      int     ahead;
+      int     after_write;
+      int     kept;
+      int     clears;
+      longint since;
+      longint write_beat;
+      int     offset;
+      bit     cleared;
+
+      if (!$value$plusargs("offset=%d", offset))
+        offset = 0;
+      cleared = offset + 7 >= 0;
+      watchdog_cycles = int'(STANDBY_CYCLES) + 16000;
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      clears = model.standby_clears;
+
+      // history of all bins under mask 6, then a standby
+      plan_packet(next_beat + 20, control_word(4'h6));
+      random_sweep(512, 512);
+      since = next_trigger;
+      random_sweep(512, int'(STANDBY_CYCLES) + offset + 7);
+      ahead = last_sweep;
+
+      // mask 9 on the beat of the clear, the next header on the six beats after it
+      write_beat = since + STANDBY_CYCLES + offset;
+      quiet_start = next_beat + 600;
+      quiet_end = write_beat - 300;
+      plan_packet(write_beat, control_word(4'h9));
+      run_until(write_beat);
+      if (model.last_trigger != since || model.pending.exclude != 4'h6)
+        fail($sformatf("scenario write at the clear: last trigger %0d, %0d beats before beat %0d, mask %b pending",
+                       model.last_trigger, write_beat - model.last_trigger, write_beat, model.pending.exclude));
+      run_until(write_beat + 1);
+      if (model.pending.exclude != 4'h9)
+        fail($sformatf("scenario write at the clear: mask %b pending after beat %0d, not 1001",
+                       model.pending.exclude, write_beat));
+      random_sweep(512, 512);
+      after_write = last_sweep;
+      random_sweep(512, 512);
+      kept = last_sweep;
+      drain();
+
+      expect_exclude(ahead, 4'h6, 0, 511, "before the standby");
+      expect_fresh(ahead, 0, 511, 512, "before the standby");
+      expect_exclude(after_write, 4'h9, 0, 511, "write at the clear");
+      expect_bins(after_write, 512, "write at the clear");
+      expect_fresh(after_write, 0, 511, cleared ? 0 : 512, "write at the clear");
+      expect_exclude(kept, 4'h9, 0, 511, "mask kept");
+      expect_fresh(kept, 0, 511, 512, "mask kept");
+      if (model.standby_clears - clears != int'(cleared))
+        fail($sformatf("scenario write at the clear: %0d standby clears", model.standby_clears - clears));
+      expect_tallies();
+      $display("exclude_standby: mask 9 written at beat %0d, %0d beats after the trigger at %0d, %0d standby clears",
+               write_beat, write_beat - since, since, model.standby_clears - clears);
+    endtask
+
     task run();
       case (test_name)
         "workload": test_workload();
@@ -1471,6 +1784,9 @@
         "resets": test_resets();
         "alias": test_alias();
         "collision": test_collision();
+        "exclude": test_exclude();
+        "exclude_timing": test_exclude_timing();
+        "exclude_standby": test_exclude_standby();
         default: fail($sformatf("no run named %s", test_name));
       endcase
       drain();
