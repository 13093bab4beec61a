--- a/tb/irf_tb.sv
+++ b/tb/irf_tb.sv
@@ -306,6 +306,7 @@
       ready_expected = 0;
       ready_pending = 0;
       bench.model.reset();
+      bench.shadow_reset();
       judging = 1;
       bench.resets_done++;
     end
@@ -320,6 +321,7 @@
     in_data = {word, lanes};
     accepted = seen_ready && !reset_low;
     bench.model.beat(accepted, valid, {word, lanes});
+    bench.shadow_beat(accepted, valid, {word, lanes});
     bench.next_beat++;
     ->bench.beat_done;
 
--- a/tb/irf_tests.sv
+++ b/tb/irf_tests.sv
@@ -8,6 +8,7 @@
   localparam int REPORT_LIMIT = 12;
   localparam int PLANS_KEPT = 6;
   localparam int FLAW_KINDS = 25;
+  localparam int CHANGED_FLOOR = 256;
 
   typedef enum int {DATA_NOISE, DATA_RANDOM, DATA_SCENE, DATA_ECHO} data_mode_t;
   typedef enum int {FLAW_NONE, FLAW_INVALID, FLAW_PACKET} flaw_t;
@@ -83,6 +84,11 @@
     bit [3:0]    exclude_of_sweep[int];
     bit          exclude_varied[int];
 
+    // a second model fed the same beats with every CFG_CLEAR word taken out, and the bins per sweep and
+    // carrier whose value differs from it
+    irf_reference shadow;
+    int           changed_count[longint];
+
     function new();
       model = new();
       test_name = "";
@@ -282,9 +288,38 @@
       end
     endfunction
 
+    // the shadow model, only in the runs that create it
+
+    function void shadow_reset();
+      if (shadow != null)
+        shadow.reset();
+    endfunction
+
+    function void shadow_beat(bit accepted, bit valid, bit [63:0] data);
+      if (shadow == null)
+        return;
+      if (data[63:61] == TYPE_CLEAR)
+        data[63:48] = '0;
+      shadow.beat(accepted, valid, data);
+      shadow.errors.delete();
+    endfunction
+
     // model results per sweep
 
     function void record(result_t expected);
+      result_t other;
+      bit      compared;
+
+      compared = 0;
+      if (shadow != null) begin
+        while (shadow.results.size() > 0 && shadow.results[0].beat < expected.beat)
+          void'(shadow.results.pop_front());
+        if (shadow.results.size() > 0 && shadow.results[0].beat == expected.beat) begin
+          other = shadow.results.pop_front();
+          compared = 1;
+        end
+      end
+
       for (int c = 0; c < 4; c++) begin
         longint key;
 
@@ -296,6 +331,7 @@
           replaced_map[key] = '0;
           replaced_count[key] = 0;
           excluded_map[key] = '0;
+          changed_count[key] = 0;
         end
         if (data_mode == DATA_ECHO && !expected.missing[c])
           altered_map[key][expected.bin] = expected.value[c] != 12'(echo_sample(c, expected.bin,
@@ -307,6 +343,8 @@
           replaced_count[key]++;
         excluded_map[key][expected.bin] = expected.exclude[c] && !expected.missing[c]
                                            && expected.value[c] != '0;
+        if (compared && other.value[c] != expected.value[c])
+          changed_count[key]++;
       end
       if (!bin_count.exists(expected.sweep)) begin
         bin_count[expected.sweep] = 0;
@@ -588,6 +626,41 @@
       return {TYPE_CONTROL, ignored, exclude, enable};
     endfunction
 
+    function bit [15:0] clear_word(int payload = 0);
+      return packet(TYPE_CLEAR, payload);
+    endfunction
+
+    function int changed_of(int sweep_index, int carrier);
+      longint key;
+
+      key = longint'(sweep_index) * 4 + longint'(carrier);
+      return changed_count.exists(key) ? changed_count[key] : 0;
+    endfunction
+
+    // against the shadow model: at least floor bins of every carrier differ, or none at all
+    function void expect_changed(int sweep_index, int floor, string what);
+      if (shadow == null || !bin_count.exists(sweep_index)) begin
+        fail($sformatf("scenario %s: sweep %0d has no bins to hold against the shadow", what, sweep_index));
+        return;
+      end
+      for (int c = 0; c < 4; c++) begin
+        if (floor == 0 && changed_of(sweep_index, c) != 0)
+          fail($sformatf("scenario %s: sweep %0d carrier %0d differs from the run without CFG_CLEAR in %0d bins",
+                         what, sweep_index, c, changed_of(sweep_index, c)));
+        if (floor > 0 && changed_of(sweep_index, c) < floor)
+          fail($sformatf("scenario %s: sweep %0d carrier %0d differs from the run without CFG_CLEAR in %0d bins, fewer than %0d",
+                         what, sweep_index, c, changed_of(sweep_index, c), floor));
+      end
+    endfunction
+
+    // the request as the model holds it after beat
+    task expect_pending(longint beat, bit pending, string what);
+      run_until(beat + 1);
+      if (model.clear_pending != pending)
+        fail($sformatf("scenario %s: clear request %0d after beat %0d, not %0d", what, model.clear_pending, beat,
+                       pending));
+    endtask
+
     task configure_min_filter();
       send_packet(packet(TYPE_RANK, 1));
       send_packet(packet(TYPE_THRESHOLD, 0));
@@ -1080,7 +1153,7 @@
       plan_packet(next_beat + 22, packet(3'd7, 13'h1FFF));
       plan_packet(next_beat + 23, packet(TYPE_RANK, 13));
       plan_packet(next_beat + 24, packet(TYPE_RANK, 14));
-      expected_errors += 5;
+      expected_errors += 4;
       random_sweep(512, 512 + 300);
       sweeps[11] = last_sweep;
 
@@ -1117,7 +1190,8 @@
       expect_replaced(sweeps[8], 0, "writes on and after the trigger beat");
       expect_replaced(sweeps[9], 1, "writes before the header");
       expect_replaced(sweeps[10], 1, "packets inside a header discarded");
-      expect_replaced(sweeps[11], 1, "after stray packets");
+      expect_replaced(sweeps[11], 0, "clear among stray packets");
+      expect_fresh(sweeps[11], 0, 511, 0, "clear among stray packets");
       expect_replaced(sweeps[13], 1, "after malformed headers");
       expect_replaced(sweeps[14], 1, "threshold 0 rank 6");
       expect_tallies();
@@ -1247,6 +1321,16 @@
       wait_ready();
 
       // a rejection decided just before the reset, and one just before that shows
+      send_packet(packet(TYPE_ORDER, 0));
+      start_reset(3);
+      wait_ready();
+      send_packet(packet(TYPE_ORDER, 0));
+      idle(1);
+      start_reset(3);
+      wait_ready();
+      expected_errors += 2;
+
+      // a clear requested just before the reset, and one a beat earlier, both dropped by the reset
       send_packet(packet(3'd7, 0));
       start_reset(3);
       wait_ready();
@@ -1254,7 +1338,6 @@
       idle(1);
       start_reset(3);
       wait_ready();
-      expected_errors += 2;
 
       // alone while idle, longer than the minimum, and again during initialization
       idle(100);
@@ -1771,6 +1854,555 @@
                write_beat, write_beat - since, since, model.standby_clears - clears);
     endtask
 
+    // reset, rank 1 and threshold 0 so that stale and fresh bins differ at the ports, then a sweep on
+    // the history of initialization and one on the history it left
+    task clear_prologue(int spacing);
+      reset_and_wait(3);
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      random_sweep(512, 512);
+      random_sweep(512, spacing);
+    endtask
+
+    // bins first to last of the sweep just planned carry 4,000 on every carrier, far above their history,
+    // so each is replaced if fresh and passed if stale. The last bins before the next trigger show whether
+    // the sweep in progress kept its history up to its end.
+    function void plan_high_bins(int first, int last);
+      plan_t plan;
+
+      plan = plans[plans.size() - 1];
+      for (int bin = first; bin <= last; bin++)
+        for (int j = 0; j < 4; j++) begin
+          longint beat;
+
+          beat = plan.trigger + longint'(bin) - longint'(plan.offsets[7*j +: 7]);
+          if (beat >= next_beat)
+            lane_plan[beat * 4 + longint'(j)] = 12'd4000;
+        end
+    endfunction
+
+    task expect_word(longint beat, bit active, string what);
+      expect_pending(beat, 1, what);
+      if (model.sweep_active != active)
+        fail($sformatf("scenario %s: sweep active %0d at the word on beat %0d, not %0d", what, model.sweep_active,
+                       beat, active));
+    endtask
+
+    task expect_clears(int start, int count, string what);
+      if (model.history_clears - start != count)
+        fail($sformatf("scenario %s: %0d history clears taken over, not %0d", what, model.history_clears - start,
+                       count));
+    endtask
+
+    // CFG_CLEAR outside a header, taken over by the next accepted header. Each case starts from reset, so
+    // the shadow model, which never sees the words, is in step with the model up to the cleared sweep.
+    task test_clear();
+      string  cases[4] = '{"idle gap", "sweep in progress", "repeated words", "rejected headers"};
+      int     ahead[4];
+      int     cleared[4];
+      int     after[4];
+      int     history;
+      int     rejections;
+      longint trigger;
+
+      watchdog_cycles = 30000;
+      shadow = new();
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+
+      // in an idle gap of 200 beats
+      clear_prologue(512 + 200);
+      ahead[0] = last_sweep;
+      plan_high_bins(504, 511);
+      history = model.history_clears;
+      plan_packet(next_trigger - 100, clear_word('h1FFF));
+      expect_word(next_trigger - 100, 0, cases[0]);
+      random_sweep(512, 512);
+      cleared[0] = last_sweep;
+      random_sweep(512, 512);
+      after[0] = last_sweep;
+      drain();
+      expect_clears(history, 1, cases[0]);
+
+      // 200 beats into a sweep
+      clear_prologue(512);
+      random_sweep(512, 512);
+      ahead[1] = last_sweep;
+      plan_high_bins(504, 511);
+      history = model.history_clears;
+      plan_packet(next_beat + 200, clear_word());
+      expect_word(next_beat + 200, 1, cases[1]);
+      random_sweep(512, 512);
+      cleared[1] = last_sweep;
+      random_sweep(512, 512);
+      after[1] = last_sweep;
+      drain();
+      expect_clears(history, 1, cases[1]);
+
+      // two words back to back, one later in the sweep and one on the beat before the next header
+      clear_prologue(512);
+      random_sweep(512, 512);
+      ahead[2] = last_sweep;
+      plan_high_bins(504, 511);
+      history = model.history_clears;
+      trigger = next_beat;
+      plan_packet(trigger + 100, clear_word(1));
+      plan_packet(trigger + 101, clear_word(2));
+      plan_packet(trigger + 300, clear_word(3));
+      plan_packet(next_trigger - 7, clear_word(4));
+      expect_word(trigger + 101, 1, cases[2]);
+      expect_word(next_trigger - 7, 1, cases[2]);
+      random_sweep(512, 512);
+      cleared[2] = last_sweep;
+      random_sweep(512, 512);
+      after[2] = last_sweep;
+      drain();
+      expect_clears(history, 1, cases[2]);
+
+      // a header 15 beats after the trigger, one with an odd length and one cut by a missing beat
+      clear_prologue(512);
+      random_sweep(512, 512 + 300);
+      ahead[3] = last_sweep;
+      plan_high_bins(504, 511);
+      history = model.history_clears;
+      trigger = next_beat;
+      plan_packet(trigger + 1, clear_word());
+      plan_header(trigger + 15, 512, random_order(), random_offsets());
+      plan_header(trigger + 206, 1023, random_order(), random_offsets());
+      plan_flawed(trigger + 600, 10, rejections);
+      expected_errors += 2 + rejections;
+      expect_word(trigger + 1, 1, cases[3]);
+      expect_pending(trigger + 14, 1, "header 15 beats after the trigger");
+      expect_pending(trigger + 205, 1, "header with an odd length");
+      expect_pending(trigger + 605, 1, "header cut by a missing beat");
+      random_sweep(512, 512);
+      cleared[3] = last_sweep;
+      random_sweep(512, 512);
+      after[3] = last_sweep;
+      drain();
+      expect_clears(history, 1, cases[3]);
+
+      for (int k = 0; k < 4; k++) begin
+        expect_fresh(ahead[k], 0, 511, 512, {cases[k], ", sweep before"});
+        expect_changed(ahead[k], 0, {cases[k], ", sweep before"});
+        expect_bins(cleared[k], 512, {cases[k], ", cleared sweep"});
+        expect_fresh(cleared[k], 0, 511, 0, {cases[k], ", cleared sweep"});
+        expect_replaced(cleared[k], 0, {cases[k], ", cleared sweep"});
+        expect_changed(cleared[k], CHANGED_FLOOR, {cases[k], ", cleared sweep"});
+        expect_fresh(after[k], 0, 511, 512, {cases[k], ", sweep after"});
+      end
+      expect_tallies();
+      $display("clear: bins changed by the clear on carrier 0: %0d %0d %0d %0d of 512", changed_of(cleared[0], 0),
+               changed_of(cleared[1], 0), changed_of(cleared[2], 0), changed_of(cleared[3], 0));
+    endtask
+
+    // CFG_CLEAR in place of each header word from ORDER on aborts the header and is discarded with it
+    task test_clear_header();
+      int     during;
+      int     kept[2];
+      int     taken;
+      int     after;
+      int     history;
+      longint trigger;
+
+      watchdog_cycles = 20000;
+      shadow = new();
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      random_sweep(512, 512);
+      random_sweep(512, 512);
+      history = model.history_clears;
+
+      // after LENGTH, after ORDER and after the second OFFSET, in mid-sweep
+      random_sweep(512, 512);
+      during = last_sweep;
+      plan_high_bins(504, 511);
+      trigger = next_beat;
+      plan_header(trigger + 106, 512, random_order(), random_offsets(), FLAW_PACKET, 1, clear_word('h1FFF));
+      plan_header(trigger + 206, 512, random_order(), random_offsets(), FLAW_PACKET, 2, clear_word());
+      plan_header(trigger + 306, 512, random_order(), random_offsets(), FLAW_PACKET, 4, clear_word());
+      expected_errors += 5 + 4 + 2;
+      expect_pending(trigger + 101, 0, "word after LENGTH");
+      expect_pending(trigger + 202, 0, "word after ORDER");
+      expect_pending(trigger + 304, 0, "word after the second OFFSET");
+      random_sweep(512, 512 + 300);
+      kept[0] = last_sweep;
+
+      // after the first OFFSET in an idle gap, and after the third on the beat before the next header
+      trigger = next_beat;
+      plan_header(trigger + 706, 512, random_order(), random_offsets(), FLAW_PACKET, 3, clear_word());
+      plan_header(next_trigger - 6, 512, random_order(), random_offsets(), FLAW_PACKET, 5, clear_word());
+      expected_errors += 3 + 1;
+      expect_pending(trigger + 703, 0, "word after the first OFFSET");
+      expect_pending(next_trigger - 7, 0, "word after the third OFFSET");
+      random_sweep(512, 512);
+      kept[1] = last_sweep;
+      plan_high_bins(504, 511);
+
+      // a request made outside a header stays pending through a header that a word aborts
+      trigger = next_beat;
+      plan_packet(trigger + 100, clear_word());
+      plan_header(trigger + 206, 512, random_order(), random_offsets(), FLAW_PACKET, 2, clear_word());
+      expected_errors += 4;
+      expect_pending(trigger + 100, 1, "word outside a header");
+      expect_pending(trigger + 202, 1, "header aborted with a request pending");
+      random_sweep(512, 512);
+      taken = last_sweep;
+      random_sweep(512, 512);
+      after = last_sweep;
+      drain();
+
+      expect_fresh(during, 0, 511, 512, "headers aborted in mid-sweep");
+      expect_changed(during, 0, "headers aborted in mid-sweep");
+      expect_fresh(kept[0], 0, 511, 512, "sweep after headers aborted in mid-sweep");
+      expect_changed(kept[0], 0, "sweep after headers aborted in mid-sweep");
+      expect_fresh(kept[1], 0, 511, 512, "sweep after headers aborted in a gap");
+      expect_changed(kept[1], 0, "sweep after headers aborted in a gap");
+      expect_fresh(taken, 0, 511, 0, "request kept through an aborted header");
+      expect_changed(taken, CHANGED_FLOOR, "request kept through an aborted header");
+      expect_fresh(after, 0, 511, 512, "sweep after");
+      expect_clears(history, 1, "words inside headers");
+      expect_tallies();
+    endtask
+
+    // CFG_CLEAR on every beat with rst_n low and every beat before out_ready is ignored, and so is a request
+    // still pending when the reset comes
+    task test_clear_reset();
+      int     first_delay;
+      int     stale;
+      int     kept;
+      int     history;
+      longint last_word;
+
+      watchdog_cycles = 20000;
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+
+      // at power-on, on the beats in reset and on some of initialization
+      start_reset(3);
+      for (longint beat = reset_assert_at; beat < reset_release_at + 3; beat++)
+        plan_packet(beat, clear_word(int'(beat)));
+      plan_packet(reset_release_at + 1000, clear_word());
+      plan_packet(reset_release_at + 2000, clear_word());
+      wait_ready();
+      first_delay = int'(ready_beat - reset_release_at);
+      if (model.clear_pending || model.history_clears != 0)
+        fail("scenario power-on: a word before out_ready was taken");
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      random_sweep(512, 512);
+      random_sweep(512, 512);
+      kept = last_sweep;
+
+      // a request pending at a reset in mid-sweep, then words on every beat up to the last one before out_ready
+      random_sweep(512, 512);
+      history = model.history_clears;
+      plan_packet(next_beat + 50, clear_word());
+      expect_word(next_beat + 50, 1, "request before the reset");
+      run_until(next_beat + 100);
+      start_reset(3);
+      last_word = reset_release_at + longint'(first_delay) - 1;
+      for (longint beat = reset_assert_at; beat <= last_word; beat++)
+        plan_packet(beat, clear_word(int'(beat)));
+      expect_pending(reset_assert_at, 0, "word on the reset beat");
+      expect_pending(last_word, 0, "words before out_ready");
+      ready_word = clear_word();
+      ready_write = 1;
+      wait_ready();
+      if (ready_beat != last_word + 1 || ready_delay != longint'(first_delay))
+        fail($sformatf("scenario words before out_ready: last word on beat %0d, out_ready on beat %0d", last_word,
+                       ready_beat));
+      if (!model.clear_pending)
+        fail("scenario word on the first ready beat: not taken");
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      random_sweep(512, 512);
+      stale = last_sweep;
+      random_sweep(512, 512);
+      drain();
+
+      expect_fresh(kept - 1, 0, 511, 0, "first sweep after power-on");
+      expect_fresh(kept, 0, 511, 512, "second sweep after power-on");
+      expect_fresh(stale, 0, 511, 0, "first sweep after the reset");
+      expect_fresh(stale + 1, 0, 511, 512, "second sweep after the reset");
+      expect_replaced(stale + 1, 1, "second sweep after the reset");
+      expect_clears(history, 1, "words in reset and initialization");
+      expect_tallies();
+      $display("clear_reset: out_ready %0d cycles after release, last word ignored on beat %0d", first_delay,
+               last_word);
+    endtask
+
+    // CFG_CLEAR on the beat of the standby clear, the beat on which the collision run puts its trigger, and
+    // the next header on the six beats after it. That sweep finds every bin stale from either clear, the one
+    // after it is fresh, so the request was taken over once, and every output is that of the same run without
+    // the word. +offset=K moves the word K beats from the clear.
+    task test_clear_standby();
+      int     ahead;
+      int     after_word;
+      int     kept;
+      int     clears;
+      int     history;
+      longint since;
+      longint word_beat;
+      int     offset;
+      bit     standby;
+
+      if (!$value$plusargs("offset=%d", offset))
+        offset = 0;
+      standby = offset + 7 >= 0;
+      watchdog_cycles = STANDBY_CYCLES + 16000;
+      shadow = new();
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      configure_min_filter();
+      next_trigger = next_beat + 140;
+      clears = model.standby_clears;
+      history = model.history_clears;
+
+      random_sweep(512, 512);
+      since = next_trigger;
+      random_sweep(512, int'(STANDBY_CYCLES) + offset + 7);
+      ahead = last_sweep;
+
+      word_beat = since + STANDBY_CYCLES + longint'(offset);
+      quiet_start = next_beat + 600;
+      quiet_end = word_beat - 300;
+      plan_packet(word_beat, clear_word('h1FFF));
+      run_until(word_beat);
+      if (model.last_trigger != since || model.clear_pending)
+        fail($sformatf("scenario word at the clear: last trigger %0d, %0d beats before beat %0d, request %0d",
+                       model.last_trigger, word_beat - model.last_trigger, word_beat, model.clear_pending));
+      expect_word(word_beat, 0, "word at the clear");
+      random_sweep(512, 512);
+      after_word = last_sweep;
+      if (model.clear_pending)
+        fail("scenario word at the clear: request still pending after the header");
+      random_sweep(512, 512);
+      kept = last_sweep;
+      random_sweep(512, 512);
+      drain();
+
+      expect_fresh(ahead, 0, 511, 512, "before the standby");
+      expect_changed(ahead, 0, "before the standby");
+      expect_bins(after_word, 512, "word at the clear");
+      expect_fresh(after_word, 0, 511, 0, "word at the clear");
+      expect_changed(after_word, standby ? 0 : CHANGED_FLOOR, "word at the clear");
+      expect_fresh(kept, 0, 511, 512, "sweep after");
+      expect_fresh(kept + 1, 0, 511, 512, "second sweep after");
+      if (standby) begin
+        expect_changed(kept, 0, "sweep after");
+        expect_changed(kept + 1, 0, "second sweep after");
+      end
+      if (model.standby_clears - clears != int'(standby))
+        fail($sformatf("scenario word at the clear: %0d standby clears", model.standby_clears - clears));
+      expect_clears(history, 1, "word at the clear");
+      expect_tallies();
+      $display("clear_standby: CFG_CLEAR at beat %0d, %0d beats after the trigger at %0d, %0d standby clears",
+               word_beat, word_beat - since, since, model.standby_clears - clears);
+    endtask
+
+    // CFG_CLEAR words for the next header, placed by kind in the window from the trigger beat to the beat
+    // before the next header's first word
+    function bit plan_clears(int kind, longint trigger, longint next);
+      case (kind)
+        1: plan_packet(trigger, clear_word(1));
+        2: plan_packet(trigger + 1, clear_word(2));
+        3: begin
+          plan_packet(trigger + 2, clear_word(3));
+          plan_packet(trigger + 3, clear_word(3));
+        end
+        4: plan_packet((trigger + next - 7) / 2, clear_word(4));
+        5: begin
+          plan_packet(next - 8, clear_word(5));
+          plan_packet(next - 7, clear_word(5));
+        end
+        6: plan_packet(next - 7, clear_word(6));
+        default: return 0;
+      endcase
+      return 1;
+    endfunction
+
+    // back-to-back sweeps with CFG_CLEAR words at each place between two headers, under every slot order and
+    // every offset in every slot, then triggers 16 beats apart and early ends
+    task test_clear_traffic();
+      int        kinds[11] = '{0, 1, 0, 2, 3, 0, 4, 5, 0, 6, 0};
+      int        short_kinds[12] = '{1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0};
+      int        cut_lengths[6] = '{1024, 512, 512, 768, 512, 512};
+      int        cut_spacings[6] = '{301, 200, 200, 17, 512, 512};
+      int        cut_kinds[6] = '{4, 0, 1, 6, 0, 0};
+      bit [7:0]  orders[$];
+      int        sweep_of[$];
+      int        written[$];
+      bit        takes[$];
+      bit        taking;
+      int        history;
+      int        clears;
+      longint    trigger;
+
+      watchdog_cycles = 120000;
+      power_on(4);
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+      configure_min_filter();
+      for (int value = 0; value < 256; value++)
+        if (model.is_permutation(8'(value)))
+          orders.push_back(8'(value));
+      if (orders.size() != 24)
+        fail($sformatf("bench plan: %0d slot orders", orders.size()));
+      next_trigger = next_beat + 140;
+      history = model.history_clears;
+      taking = 0;
+
+      // slot j at offset 5k + 32j modulo 128 in sweep k, so every slot takes every offset
+      for (int k = 0; k < 128; k++) begin
+        int length;
+
+        length = 512 + 128 * (k % 5);
+        trigger = next_trigger;
+        sweep(length, length, orders[k % 24],
+              offsets_of((5 * k) % 128, (5 * k + 32) % 128, (5 * k + 64) % 128, (5 * k + 96) % 128));
+        sweep_of.push_back(last_sweep);
+        written.push_back(length);
+        takes.push_back(taking);
+        taking = plan_clears(kinds[k % 11], trigger, next_trigger);
+        if (taking)
+          plan_high_bins(length - 4, length - 1);
+      end
+
+      // offsets below 12, so that the high bins of a 16-bin sweep come after its trigger
+      for (int k = 0; k < 12; k++) begin
+        trigger = next_trigger;
+        sweep(512, (k < 11) ? 16 : 512, orders[(7 * k) % 24],
+              offsets_of(k % 12, (k + 3) % 12, (k + 6) % 12, (k + 9) % 12));
+        sweep_of.push_back(last_sweep);
+        written.push_back((k < 11) ? 16 : 512);
+        takes.push_back(taking);
+        taking = plan_clears(short_kinds[k], trigger, next_trigger);
+        if (taking)
+          plan_high_bins(12, 15);
+      end
+
+      // an odd early end drops its last bin, which is then not written
+      for (int k = 0; k < 6; k++) begin
+        trigger = next_trigger;
+        sweep(cut_lengths[k], cut_spacings[k], orders[(5 * k) % 24], random_offsets());
+        sweep_of.push_back(last_sweep);
+        written.push_back(cut_spacings[k] - cut_spacings[k] % 2);
+        takes.push_back(taking);
+        taking = plan_clears(cut_kinds[k], trigger, next_trigger);
+        if (taking)
+          plan_high_bins(cut_spacings[k] - 4, cut_spacings[k] - 1);
+      end
+      drain();
+
+      clears = 0;
+      for (int i = 1; i < sweep_of.size(); i++) begin
+        int high;
+
+        high = ((written[i] < written[i-1]) ? written[i] : written[i-1]) - 1;
+        expect_fresh(sweep_of[i], 0, high, takes[i] ? 0 : high + 1, $sformatf("traffic sweep %0d", i));
+        clears += int'(takes[i]);
+      end
+      if (clears < 70)
+        fail($sformatf("bench plan: %0d sweeps take a clear", clears));
+      expect_clears(history, clears, "traffic");
+      expect_tallies();
+      $display("clear_traffic: %0d sweeps, %0d take a clear", sweep_of.size(), clears);
+    endtask
+
+    // A sweep at offset 0 in every slot, so bin r of every carrier is beat T0 + r, whose only valid bins are
+    // bin 0 at 1,000 and bin kept if it is not 0. The next sweep has 4,000 in bin 0, which is replaced by
+    // 1,000 if fresh and passed if stale, and the third sweep is a normal one.
+    task bin0_sweeps(int kept, output int only, output int next);
+      longint trigger;
+
+      trigger = next_trigger;
+      plan_lanes(trigger, 1000);
+      for (longint beat = trigger + 1; beat < trigger + 512; beat++)
+        if (beat != trigger + kept)
+          plan_invalid(beat);
+      sweep(512, 512 + 16, random_order(), offsets_of(0, 0, 0, 0));
+      only = last_sweep;
+      plan_lanes(next_trigger, 4000);
+      sweep(512, 512, random_order(), offsets_of(0, 0, 0, 0));
+      next = last_sweep;
+      random_sweep(512, 512);
+    endtask
+
+    // The history clear wins over bin 0's first access in the cleared sweep, so bin 0's own write is left out
+    // of that sweep's limit. With bin 0 its only valid bin, the next sweep finds bin 0 stale. Without the
+    // word, after a standby clear, or with a second valid bin, bin 0 is fresh in the next sweep.
+    task test_clear_bin0_only();
+      string       cases[4] = '{"clear", "no clear", "clear, bins 0 and 5", "standby clear"};
+      bit          cleared[4] = '{1, 0, 1, 0};
+      int          kept[4] = '{0, 0, 5, 0};
+      int          only[4];
+      int          next[4];
+      int          stale_first[4];
+      int          history;
+      int          clears;
+      longint      word_beat;
+      bit [4095:0] replaced;
+
+      watchdog_cycles = STANDBY_CYCLES + 40000;
+      shadow = new();
+      data_mode = DATA_SCENE;
+      interference_permille = 20;
+
+      for (int k = 0; k < 4; k++) begin
+        history = model.history_clears;
+        clears = model.standby_clears;
+        if (k == 3) begin
+          clear_prologue(int'(STANDBY_CYCLES) + 1000);
+          quiet_start = next_beat + 600;
+          quiet_end = next_trigger - 300;
+        end else begin
+          clear_prologue(512);
+        end
+        if (cleared[k]) begin
+          word_beat = next_beat + 200;
+          plan_packet(word_beat, clear_word());
+          expect_word(word_beat, 1, cases[k]);
+        end
+        bin0_sweeps(kept[k], only[k], next[k]);
+        drain();
+        expect_clears(history, int'(cleared[k]), cases[k]);
+        if (model.standby_clears - clears != int'(k == 3))
+          fail($sformatf("scenario %s: %0d standby clears", cases[k], model.standby_clears - clears));
+      end
+
+      for (int k = 0; k < 4; k++) begin
+        bit fresh;
+
+        fresh = !cleared[k] || kept[k] != 0;
+        stale_first[k] = 0;
+        for (int c = 0; c < 4; c++) begin
+          expect_missing_one(only[k], c, 0, 0, 0, {cases[k], ", bin 0 valid"});
+          expect_missing_one(only[k], c, 1, 511, (kept[k] != 0) ? 510 : 511, {cases[k], ", other bins missing"});
+          expect_fresh_one(only[k], c, 0, 0, int'(k == 1), {cases[k], ", bin 0 of the sweep"});
+          expect_fresh_one(next[k], c, 0, 0, int'(fresh), {cases[k], ", bin 0 of the next sweep"});
+          expect_fresh_one(next[k], c, 1, 511, int'(kept[k] != 0), {cases[k], ", other bins of the next sweep"});
+          replaced = replaced_bins_of(next[k], c);
+          if (replaced[0] != fresh)
+            fail($sformatf("scenario %s: bin 0 of sweep %0d carrier %0d replaced %0d, not %0d", cases[k], next[k], c,
+                           replaced[0], fresh));
+          stale_first[k] += 1 - count_range(fresh_of(next[k], c), 0, 0);
+        end
+        expect_fresh(next[k] + 1, 0, 511, 512, {cases[k], ", sweep after"});
+      end
+      for (int c = 0; c < 4; c++)
+        if (changed_of(next[0], c) != 1)
+          fail($sformatf("scenario clear: sweep %0d carrier %0d differs from the run without CFG_CLEAR in %0d bins, not 1",
+                         next[0], c, changed_of(next[0], c)));
+      expect_tallies();
+      $display("clear_bin0_only: bin 0 stale in the next sweep on %0d, %0d, %0d and %0d carriers", stale_first[0],
+               stale_first[1], stale_first[2], stale_first[3]);
+    endtask
+
     task run();
       case (test_name)
         "workload": test_workload();
@@ -1787,6 +2419,12 @@
         "exclude": test_exclude();
         "exclude_timing": test_exclude_timing();
         "exclude_standby": test_exclude_standby();
+        "clear": test_clear();
+        "clear_header": test_clear_header();
+        "clear_reset": test_clear_reset();
+        "clear_standby": test_clear_standby();
+        "clear_traffic": test_clear_traffic();
+        "clear_bin0_only": test_clear_bin0_only();
         default: fail($sformatf("no run named %s", test_name));
       endcase
       drain();
