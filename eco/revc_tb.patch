--- tb/scu_tb.sv
+++ tb/scu_tb.sv
@@ -133,14 +133,6 @@
     .credit_short (credit_short)
   );
 
-  // Every offered beat carries a lane
-  // The slice loads its active set and tags the first and last beats of a batch only on a beat
-  // with a lane present, so a beat with w_tri_en 00 can lose an apply or the last word.
-  always @(posedge geo_clk)
-    if (w_valid === 1'b1)
-      assert (w_tri_en !== 2'b00)
-        else error($sformatf("w_valid high with w_tri_en %b at the west input", w_tri_en));
-
   // Run settings
   string  test = "workload";
   string  revision = "b";
@@ -164,6 +156,18 @@
   bit     end_release_only = 1'b0;
   bit     stream_done = 1'b0;
 
+  // Beats without a lane: at the listed batch positions, at every position p with
+  // p % empty_stride == empty_offset, and as the single beat of every one-beat batch. With
+  // empty_repeats such a beat repeats the positions of the beat before it. With redraw_in_reset the
+  // driver draws its beat again while the block is in reset, so that the first beat taken after
+  // the reset is the first of a batch.
+  int     empty_positions[$];
+  int     empty_stride = 0;
+  int     empty_offset = 0;
+  bit     empty_single = 1'b0;
+  bit     empty_repeats = 1'b0;
+  bit     redraw_in_reset = 1'b0;
+
   // Clocks: fab_clk starts at an odd offset so that the two clocks drift through every phase.
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -365,6 +369,26 @@
     wait (!drive_busy);
   endtask
 
+  function automatic bit empty_here(int position, int length);
+    if (empty_single && length == 1)
+      return 1'b1;
+    if (empty_stride > 0 && position % empty_stride == empty_offset)
+      return 1'b1;
+    foreach (empty_positions[i])
+      if (empty_positions[i] == position)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int empty_count(int lengths[$]);
+    int count;
+    count = 0;
+    foreach (lengths[i])
+      for (int position = 0; position < lengths[i]; position++)
+        count += int'(empty_here(position, lengths[i]));
+    return count;
+  endfunction
+
   task automatic drive(int lengths[$], scene_t scene);
     int           length;
     int           position;
@@ -390,6 +414,9 @@
         end
       end
 
+      if (presented && redraw_in_reset && !sb.running)
+        presented = 1'b0;
+
       position = sb.batch_open ? sb.beat_count : 0;
       if (!presented) begin
         pattern_index = 2 * position;
@@ -404,8 +431,10 @@
           else
             pos[287:0] = {9{32'h7fc0_0000 ^ 32'($urandom_range(255))}};
         end
-        if (position == empty_position)
+        if (position == empty_position || empty_here(position, length))
           w_tri_en = 2'b00;
+        if (w_tri_en == 2'b00 && empty_repeats)
+          pos = w_pos;
         w_pos  = pos;
         closes = position == length - 1;
         w_last = closes && !(close_by_count && length == BATCH_BEATS);
@@ -1626,7 +1655,8 @@
       error("no credit offered during a geo_clk reset");
   endtask
 
-  // Bad input for the west-input assertion: the third beat of a batch offered with no lane
+  // The third beat of a batch offered with no lane, the west-input assertion's bad input before
+  // revision C
   task automatic test_empty_beat();
     int lengths[$];
 
@@ -2084,11 +2114,322 @@
       error($sformatf("the early release gains only %.3f over %.3f triangles per cycle", rates[1], rates[0]));
   endtask
 
+  // Revision C: beats without a lane
+
+  // Beats without a lane taken since the count given, against the driver's own count
+  task automatic check_empty_taken(longint empty_start, int lengths[$], string what);
+    int expected;
+    expected = empty_count(lengths);
+    if (sb.empty_beats - empty_start != expected)
+      error($sformatf("%s: %0d beats without a lane taken, the driver offered %0d", what, sb.empty_beats - empty_start,
+                      expected));
+  endtask
+
+  function automatic void clear_empty();
+    empty_positions = {};
+    empty_stride    = 0;
+    empty_offset    = 0;
+    empty_single    = 1'b0;
+    empty_repeats   = 1'b0;
+    redraw_in_reset = 1'b0;
+  endfunction
+
+  // A bitmask word holds beats 32w to 32w + 31. Beats without a lane stand in the first, last and
+  // middle slots of words, and close batches in each of them (lengths 33, 48, 64 and 96), and one
+  // batch of two beats has no lane at all.
+  task automatic test_empty_word_slots();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    longint     empty_start;
+
+    // Every lane survives every cascade, so a stale or lost bit shows in the replay
+    for (int c = 0; c < CASCADES; c++)
+      sets[c] = open_set();
+    program_sets(sets, 8'hff);
+    request_apply();
+    empty_positions = '{0, 1, 13, 30, 31, 32, 47, 63, 64, 95, 127, 128};
+    lengths = '{160, 33, 64, 48, 96, 2, 40};
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_DENSE, 20000);
+    check_empty_taken(empty_start, lengths, "dense scene");
+
+    // The same slots in the cascade scene, with single lanes and gaps
+    program_nested(8'hff);
+    request_apply();
+    single_percent = 15;
+    gap_percent    = 10;
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_CASCADES, 20000);
+    check_empty_taken(empty_start, lengths, "cascade scene");
+    single_percent = 0;
+    gap_percent    = 0;
+    clear_empty();
+  endtask
+
+  // Every apply is taken on a first beat without a lane, at rest and while beats flow
+  task automatic test_empty_apply();
+    slice_set_t  sets [CASCADES];
+    logic [7:0]  enable;
+    int          lengths[$];
+    int          applies;
+    int          adjacent;
+
+    program_nested(8'hff);
+    request_apply();
+    lengths = '{40};
+    run_batches(lengths, SCENE_CASCADES, 10000);
+    applies  = sb.applies_taken;
+    adjacent = sb.applies_adjacent;
+    empty_positions = '{0};
+
+    for (int round = 0; round < 3; round++) begin
+      next_midstream_sets(round, sets, enable);
+      program_sets(sets, enable);
+      request_apply();
+      reg_check(A_APPLY);
+      lengths = '{50 + int'($urandom_range(50))};
+      run_batches(lengths, SCENE_CASCADES, 10000);
+      if (!sb.empty_first.exists(int'(sb.batches_closed) - 1))
+        error($sformatf("batch %0d did not start with a beat without a lane", sb.batches_closed - 1));
+      reg_check(A_APPLY);
+      reg_check(A_ACTIVE_ENABLE);
+      for (int c = 0; c < CASCADES; c++) begin
+        reg_check(slice_addr(c, W_ACTIVE + W_XLO));
+        reg_check(slice_addr(c, W_ACTIVE + W_SCALE_X));
+        reg_check(slice_addr(c, W_ACTIVE + W_CONTROL));
+      end
+    end
+
+    lengths = {};
+    for (int i = 0; i < 200; i++)
+      lengths.push_back(30 + int'($urandom_range(60)));
+    fork
+      stream(lengths, SCENE_CASCADES);
+      begin
+        for (int round = 0; round < 4; round++) begin
+          repeat (200 + $urandom_range(300)) @(negedge geo_clk);
+          next_midstream_sets(round + 3, sets, enable);
+          program_sets(sets, enable);
+          hold_first = 1'b1;
+          repeat (2) @(negedge geo_clk);
+          reg_write(A_APPLY, 32'h1);
+          hold_first = 1'b0;
+          wait_apply_taken();
+          reg_check(A_ACTIVE_ENABLE);
+          reg_check(slice_addr(round, W_ACTIVE + W_XHI));
+          reg_check(slice_addr(CASCADES - 1 - round, W_ACTIVE + W_SCALE_Y));
+        end
+        stop_stream = 1'b1;
+      end
+    join
+    stop_stream = 1'b0;
+    wait_idle(20000);
+    clear_empty();
+    note($sformatf("%0d applies taken on a beat without a lane, %0d of them right behind the batch before",
+                   sb.applies_taken - applies, sb.applies_adjacent - adjacent));
+    if (sb.applies_taken - applies != 7)
+      error($sformatf("%0d applies taken, expected 7", sb.applies_taken - applies));
+  endtask
+
+  // One-beat batches whose single beat has no lane and closes the batch with w_last, back to back
+  // and between batches with survivors in both banks, then carrying an apply
+  task automatic test_empty_batch();
+    slice_set_t sets [CASCADES];
+    logic [7:0] enable;
+    int         lengths[$];
+    longint     empty_start;
+
+    program_nested(8'hff);
+    request_apply();
+    empty_single = 1'b1;
+    lengths = '{1, 1, 40, 1, 3, 1, 1, 1, 33, 1, 64, 1};
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_CASCADES, 20000);
+    check_empty_taken(empty_start, lengths, "one-beat batches");
+
+    for (int round = 0; round < 3; round++) begin
+      next_midstream_sets(round, sets, enable);
+      program_sets(sets, enable);
+      request_apply();
+      lengths = '{1, 48, 1, 1, 20};
+      empty_start = sb.empty_beats;
+      run_batches(lengths, SCENE_CASCADES, 10000);
+      check_empty_taken(empty_start, lengths, "one-beat batches after an apply");
+      reg_check(A_APPLY);
+      reg_check(A_ACTIVE_ENABLE);
+      for (int c = 0; c < CASCADES; c++)
+        reg_check(slice_addr(c, W_ACTIVE + W_XLO));
+    end
+
+    // Closed batches, end-of-batch transfers and survivors as the top counts them
+    for (int word = 5; word < 8; word++)
+      reg_check(12'(4 * word));
+    reg_check(A_STATUS);
+    clear_empty();
+  endtask
+
+  // A beat without a lane right after a passing beat, with the same positions. Every lane that is
+  // present passes every cascade, so a survivor set by the repeat shows in the replay. The repeats
+  // stand in odd slots, the last slot of a word among them, then in even slots, the first slot of
+  // a word among them, and then after kept (NaN) lanes.
+  task automatic test_empty_repeat();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    longint     empty_start;
+    longint     survivors;
+    longint     triangles;
+
+    for (int c = 0; c < CASCADES; c++)
+      sets[c] = open_set();
+    program_sets(sets, 8'hff);
+    request_apply();
+    empty_repeats = 1'b1;
+    empty_stride  = 2;
+    survivors = sb.survivors_expected;
+    triangles = sb.triangles;
+
+    empty_offset = 1;
+    lengths = '{64, 33};
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_DENSE, 20000);
+    check_empty_taken(empty_start, lengths, "odd slots");
+
+    empty_offset = 0;
+    lengths = '{65, 33};
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_DENSE, 20000);
+    check_empty_taken(empty_start, lengths, "even slots");
+    if (sb.survivors_expected - survivors != 8 * (sb.triangles - triangles))
+      error($sformatf("dense scene with repeats: %0d survivors for %0d triangles",
+                      sb.survivors_expected - survivors, sb.triangles - triangles));
+
+    empty_offset = 1;
+    lengths = '{40};
+    empty_start = sb.empty_beats;
+    run_batches(lengths, SCENE_SPECIAL, 10000);
+    check_empty_taken(empty_start, lengths, "after kept lanes");
+    clear_empty();
+  endtask
+
+  // A geo_clk reset in mid-traffic, and a beat without a lane offered through it, so that the
+  // first beat taken after the reset, at the first edge at which w_ready is high, has no lane. The
+  // registers are then programmed again, and the next batch's first beat, also without a lane,
+  // takes the apply.
+  task automatic test_empty_after_reset();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    int         waited;
+
+    for (int c = 0; c < CASCADES; c++)
+      sets[c] = open_set();
+    program_sets(sets, 8'hff);
+    request_apply();
+    empty_positions = '{0, 31, 32};
+    redraw_in_reset = 1'b1;
+    for (int i = 0; i < 200; i++)
+      lengths.push_back(40 + int'($urandom_range(60)));
+    fork
+      stream(lengths, SCENE_DENSE);
+      begin
+        for (int round = 0; round < 3; round++) begin
+          repeat (150 + $urandom_range(200)) @(negedge geo_clk);
+          geo_reset(GEO_RESET_CYCLES);
+          waited = 0;
+          while (!sb.running || sb.start_beats == 0) begin
+            @(negedge geo_clk);
+            waited++;
+            if (waited > 100) begin
+              error("no beat taken within 100 cycles of a geo_clk reset");
+              break;
+            end
+          end
+          if (sb.start_lanes !== 2'b00 || sb.start_edge != 1)
+            error($sformatf("first beat after a geo_clk reset taken with lanes %b at edge %0d of the run, expected 00 at edge 1",
+                            sb.start_lanes, sb.start_edge));
+          repeat (5) @(negedge fab_clk);
+          program_sets(sets, 8'hff);
+          request_apply();
+          wait_apply_taken();
+          reg_check(A_ACTIVE_ENABLE);
+        end
+        stop_stream = 1'b1;
+      end
+    join
+    stop_stream = 1'b0;
+    wait_idle(20000);
+    clear_empty();
+    reg_check(A_STATUS);
+  endtask
+
+  // Batch A holds its bank with credit held back, B waits in the queue and C at the input. C's
+  // first beat has no lane and is offered while the early release is pending, so it is taken into
+  // A's bank at the edge at which w_ready rises, while A still sends. C also has beats without a
+  // lane in the last and first slots of its two words and as its closing beat.
+  task automatic test_empty_early();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    int         first;
+    int         full[$];
+    int         counts[$];
+
+    below_one_sets(sets);
+    program_sets(sets, 8'h81);
+    request_apply();
+    for (int word = 0; word < 12; word++) begin
+      full.push_back(word);
+      counts.push_back(64);
+    end
+    set_pattern(13, full, counts);
+    first = int'(sb.batches_closed);
+    rx.withhold = 1'b1;
+    lengths = '{416};
+    stream(lengths, SCENE_PATTERN);
+
+    set_pattern(2, '{0, 1}, '{64, 64});
+    empty_positions = '{0, 31, 32, 39};
+    lengths = '{24, 40, 3};
+    stream_done = 1'b0;
+    fork
+      begin
+        stream(lengths, SCENE_PATTERN);
+        stream_done = 1'b1;
+      end
+    join_none
+
+    repeat (400) @(negedge geo_clk);
+    if (sb.batches_closed != first + 2 || sb.batch_open)
+      error($sformatf("%0d batches closed and one open %b while the bank of batch %0d is unread",
+                      sb.batches_closed - first, sb.batch_open, first));
+    rx.drain_gap = 3;
+    rx.withhold  = 1'b0;
+    wait_for(SEEN_RISE, first, 6000, "w_ready rising");
+    wait_for(SEEN_TAKEN, first + 2, 100, "first beat");
+    if (!sb.empty_first.exists(first + 2))
+      error($sformatf("batch %0d did not start with a beat without a lane", first + 2));
+    else if (sb.rise_at.exists(first) && sb.empty_first[first + 2] != sb.rise_at[first])
+      error($sformatf("first beat of batch %0d taken at edge %0d, w_ready rose at edge %0d",
+                      first + 2, sb.empty_first[first + 2], sb.rise_at[first]));
+    if (sb.eob_at.exists(first))
+      error($sformatf("batch %0d sent its end-of-batch transfer before the next batch took its bank", first));
+    wait_for(SEEN_EOB, first, 8000, "end-of-batch transfer");
+    wait (stream_done);
+    rx.drain_gap = 0;
+    wait_idle(20000);
+    clear_empty();
+    if (sb.rises_before_eob == 0)
+      error("w_ready never rose before the held batch's end-of-batch transfer");
+  endtask
+
   // End of a run
 
   task automatic finish_run();
     if (sb.latency_seen)
       $display("FIGURE vis_latency_cycles %0d", sb.max_latency);
+    if (sb.empty_beats > 0) begin
+      $display("FIGURE empty_beats %0d", sb.empty_beats);
+      note($sformatf("%0d beats without a lane taken, %0d of them presented as a cycle without a beat",
+                     sb.empty_beats, sb.empty_presented));
+    end
     if (!sb.idle())
       error($sformatf("run ends with %0d beats and %0d batches outstanding", sb.beats.size(), sb.batches.size()));
     note($sformatf("%0d beats, %0d batches, %0d survivors sent, %0d geo_clk cycles",
@@ -2145,6 +2486,12 @@
       "conservative_workload": test_conservative_workload();
       "early_release":     test_early_release();
       "release_gain":      test_release_gain();
+      "empty_word_slots":  test_empty_word_slots();
+      "empty_apply":       test_empty_apply();
+      "empty_batch":       test_empty_batch();
+      "empty_repeat":      test_empty_repeat();
+      "empty_after_reset": test_empty_after_reset();
+      "empty_early":       test_empty_early();
       default:             error($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- tb/scu_tb_scoreboard.sv
+++ tb/scu_tb_scoreboard.sv
@@ -140,12 +140,25 @@
   longint      eob_at [int];
   longint      rise_at [int];
   longint      window_at [int];
+  longint      empty_first [int];
 
   // Counts since the last geo_clk reset, as the block's registers hold them
   longint      batches_closed = 0;
   longint      eobs_sent = 0;
   longint      survivors_sent = 0;
 
+  // Revision C takes a beat with w_tri_en 00: it takes its two indices, passes nowhere, and its
+  // apply and close take effect. Its visibility output is a cycle without a beat.
+  longint      empty_beats = 0;
+  longint      empty_presented = 0;
+
+  // The first beat after the last geo_clk reset: its lanes and its edge, counted from the edge at
+  // which the checks start again (1 is the first edge at which w_ready can be sampled high)
+  longint      run_start = -1;
+  longint      start_beats = 0;
+  logic [1:0]  start_lanes = 2'b11;
+  longint      start_edge = -1;
+
   // Counts over the whole run
   longint      beats_taken = 0;
   longint      triangles = 0;
@@ -321,6 +334,7 @@
     eob_at.delete();
     rise_at.delete();
     window_at.delete();
+    empty_first.delete();
   endfunction
 
   function automatic void clear_registers();
@@ -510,6 +524,17 @@
       return;
     end
 
+    // A beat without a lane is due at its latency as a cycle without a beat
+    if (beats.size() > 0 && beats[0].valid == 2'b00 && beats[0].taken + VIS_LATENCY == cycle) begin
+      expected = beats.pop_front();
+      if (e_vis_valid != 2'b00 || e_vis != '0 || e_vis_idx != '0)
+        error($sformatf("beat %0d without a lane presented as valid %b vis %h idx %0d",
+                        expected.idx / 2, e_vis_valid, e_vis, e_vis_idx));
+      else
+        empty_presented++;
+      return;
+    end
+
     if (e_vis_valid != 2'b00) begin
       if (beats.size() == 0) begin
         error($sformatf("e_vis_valid %b without a beat: vis %h idx %0d", e_vis_valid, e_vis, e_vis_idx));
@@ -972,6 +997,17 @@
 
     beats.push_back(expected);
 
+    if (w_tri_en == 2'b00) begin
+      empty_beats++;
+      if (beat_count == 0)
+        empty_first[batch.number] = cycle;
+    end
+    if (start_beats == 0) begin
+      start_lanes = w_tri_en;
+      start_edge  = cycle - run_start;
+    end
+    start_beats++;
+
     if (first_beat_cycle < 0)
       first_beat_cycle = cycle;
     last_beat_cycle = cycle;
@@ -1085,6 +1121,8 @@
           ready_rule = READY_HIGH;
           early_rule = READY_HIGH;
           running    = 1'b1;
+          run_start  = cycle;
+          start_beats = 0;
         end
         high_edges <= high_edges + 1;
       end
