--- tb/scu_ref_model.sv
+++ tb/scu_ref_model.sv
@@ -20,6 +20,16 @@
   localparam int HANDOVER_NEAR   = 5;
   localparam int HANDOVER_FAR    = 3;
 
+  // Revision B releases the replaying bank on its read status instead of its end-of-batch
+  // transfer. With no cascade replayed and the sequencer idle, w_ready rises RELEASE_IDLE edges
+  // after the closing beat, so it is first sampled high one edge later. The slices may be up to
+  // SEND_SLACK transfers ahead of the east port: the 16-entry FIFO and the registers around it.
+  localparam int RELEASE_IDLE    = 17;
+  localparam int SEND_SLACK      = 20;
+
+  // Revision of the block: B adds CONTROL[1] and the early bank release.
+  bit revision_b = 1'b1;
+
   localparam logic signed [23:0] CODE_MIN = 24'sh800000;
   localparam logic signed [23:0] CODE_MAX = 24'sh7fffff;
   localparam longint TEXEL_MIN = -(longint'(1) <<< 21);
@@ -41,7 +51,11 @@
   localparam int W_ACTIVE   = 32;
   localparam int W_STATUS   = 63;
 
-  // A slice's register set as held: 24 bits a word, CONTROL in bit 0
+  // CONTROL bits
+  localparam int FINER_ENABLE = 0;
+  localparam int CONSERVATIVE = 1;
+
+  // A slice's register set as held: 24 bits a word, CONTROL in bits 1 and 0
   typedef logic [SET_WORDS-1:0][23:0] slice_set_t;
   typedef slice_set_t cascade_sets_t [CASCADES];
 
@@ -201,23 +215,26 @@
   endfunction
 
   function automatic bit excluded(box_t box, slice_set_t set);
-    if (!set[W_CONTROL][0])
+    if (!set[W_CONTROL][FINER_ENABLE])
       return 1'b0;
     return box.xmin >= field(set, W_FINER + 0) && box.xmax <= field(set, W_FINER + 1) &&
            box.ymin >= field(set, W_FINER + 2) && box.ymax <= field(set, W_FINER + 3) &&
            box.zmin >= field(set, W_FINER + 4) && box.zmax <= field(set, W_FINER + 5);
   endfunction
 
+  // With CONSERVATIVE the texel box grows by half a texel, two quarters, on each side.
   function automatic bit small_box(box_t box, slice_set_t set);
     longint x_low;
     longint x_high;
     longint y_low;
     longint y_high;
+    longint widen;
 
-    x_low  = texel(box.xmin, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b0);
-    x_high = texel(box.xmax, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b1);
-    y_low  = texel(box.ymin, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b0);
-    y_high = texel(box.ymax, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b1);
+    widen  = set[W_CONTROL][CONSERVATIVE] ? 2 : 0;
+    x_low  = texel(box.xmin, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b0) - widen;
+    x_high = texel(box.xmax, field(set, W_ORIGIN_X), set[W_SCALE_X], 1'b1) + widen;
+    y_low  = texel(box.ymin, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b0) - widen;
+    y_high = texel(box.ymax, field(set, W_ORIGIN_Y), set[W_SCALE_Y], 1'b1) + widen;
     return !holds_centre(x_low, x_high) || !holds_centre(y_low, y_high);
   endfunction
 
@@ -240,10 +257,14 @@
     return vector;
   endfunction
 
+  function automatic logic [23:0] control_bits();
+    return revision_b ? 24'h3 : 24'h1;
+  endfunction
+
   // Read-back of a slice word: coordinates sign-extended, scales not
   function automatic logic [31:0] slice_word_read(slice_set_t set, int word);
     if (word == W_CONTROL)
-      return {31'b0, set[W_CONTROL][0]};
+      return {8'b0, set[W_CONTROL] & control_bits()};
     if (word == W_SCALE_X || word == W_SCALE_Y)
       return {8'b0, set[word]};
     return {{8{set[word][23]}}, set[word]};
@@ -251,7 +272,7 @@
 
   function automatic logic [23:0] slice_word_hold(int word, logic [31:0] data);
     if (word == W_CONTROL)
-      return {23'b0, data[0]};
+      return data[23:0] & control_bits();
     return data[23:0];
   endfunction
 
@@ -301,6 +322,13 @@
     box.xmax = 24'sd5034;
     if (small_box(box, set))
       failures++;
+
+    // The same small triangle, [0, 1] quarter texels, passes with CONSERVATIVE.
+    box.xmin = 24'sd2097;
+    box.xmax = 24'sd2517;
+    set[W_CONTROL] = 24'h2;
+    if (small_box(box, set))
+      failures++;
     if (failures != 0)
       $display("ERROR model self-test: %0d failures", failures);
     return failures;
--- tb/scu_tb.sv
+++ tb/scu_tb.sv
@@ -143,6 +143,7 @@
 
   // Run settings
   string  test = "workload";
+  string  revision = "b";
   int     seed = 1;
   real    period_ns = 0.909;
   int     geo_high_ps = 454;
@@ -160,6 +161,8 @@
   bit     close_by_count = 1'b0;
   bit     stop_stream = 1'b0;
   int     empty_position = -1;
+  bit     end_release_only = 1'b0;
+  bit     stream_done = 1'b0;
 
   // Clocks: fab_clk starts at an odd offset so that the two clocks drift through every phase.
   initial begin
@@ -343,8 +346,26 @@
   endtask
 
   // Beat driver: batches of the given lengths back to back. The batch position comes from
-  // the scoreboard, so that a batch dropped by a reset simply starts again.
+  // the scoreboard, so that a batch dropped by a reset simply starts again. One process drives
+  // for every test, which keeps the simulator from copying the driver into each caller.
+  int     drive_lengths[$];
+  scene_t drive_scene;
+  bit     drive_busy = 1'b0;
+
+  initial forever begin
+    wait (drive_busy);
+    drive(drive_lengths, drive_scene);
+    drive_busy = 1'b0;
+  end
+
   task automatic stream(int lengths[$], scene_t scene);
+    drive_lengths = lengths;
+    drive_scene   = scene;
+    drive_busy    = 1'b1;
+    wait (!drive_busy);
+  endtask
+
+  task automatic drive(int lengths[$], scene_t scene);
     int           length;
     int           position;
     bit           presented;
@@ -395,6 +416,9 @@
         w_valid = 1'b0;
       if (position == 0 && hold_first)
         w_valid = 1'b0;
+      // Offer a beat only where revision A's w_ready would take it
+      if (end_release_only && !sb.end_rule_ready())
+        w_valid = 1'b0;
       presented    = w_valid;
       taken_before = sb.beats_taken;
     end
@@ -539,6 +563,15 @@
     status_checks++;
     reg_read(A_STATUS, data);
     full_banks = int'(data[1:0] == 2'd2) + int'(data[3:2] == 2'd2);
+
+    // Revision B: a bank is freed one edge after its read status turns to 1, so with nothing moving
+    // the read bits are 0 and both held banks may wait in the queue.
+    if (revision_b) begin
+      if (data[7] !== 1'b0 || data[1:0] < 2 || data[3:2] < 2 || data[6] !== 1'b1 ||
+          int'(data[5:4]) != full_banks || data[9:8] !== 2'b00 || int'(data[21:16]) != rx.held)
+        error($sformatf("STATUS %h with both banks held and %0d credits granted", data, rx.held));
+      return;
+    end
     if (data[7] !== 1'b0 || data[1:0] < 2 || data[3:2] < 2 || data[5:4] > 2'd1 || data[6] !== 1'b1 ||
         int'(data[5:4]) != full_banks || data[8] !== (data[1:0] == 2'd3) || data[9] !== (data[3:2] == 2'd3) ||
         int'(data[21:16]) != rx.held)
@@ -607,8 +640,13 @@
         error($sformatf("%0d credits left after 300 cycles of a dense replay", rx.held));
       states[bank]     = 2'd3;
       states[1 - bank] = 2'd0;
-      check_status(states, 2'd0, 1'b1, 1'b1, 2'(1 << bank),
-                   $sformatf("with every cascade of bank %0d read and the transfers held", bank));
+      if (revision_b) begin
+        states[bank] = 2'd0;
+        check_status(states, 2'd0, 1'b1, 1'b1, 2'b00,
+                     $sformatf("with bank %0d read, freed early and the transfers held", bank));
+      end else
+        check_status(states, 2'd0, 1'b1, 1'b1, 2'(1 << bank),
+                     $sformatf("with every cascade of bank %0d read and the transfers held", bank));
       rx.withhold = 1'b0;
       wait_idle(20000);
       reg_check(A_STATUS);
@@ -1599,6 +1637,453 @@
     run_batches(lengths, SCENE_CASCADES, 2000);
   endtask
 
+  // Conservative small test
+
+  task automatic program_subtexel(logic [7:0] conservative, logic [7:0] exclude);
+    slice_set_t sets [CASCADES];
+    for (int c = 0; c < CASCADES; c++)
+      sets[c] = subtexel_set(conservative[c], exclude[c]);
+    program_sets(sets, 8'hff);
+  endtask
+
+  // One batch pair of sub-texel triangles per setting. Cascades 6 and 7 exclude the whole region,
+  // so nothing in it passes them with CONSERVATIVE set or clear.
+  task automatic conservative_edges();
+    int          lengths[$];
+    logic [7:0]  conservative;
+    longint      rescued [CASCADES];
+    longint      culled [CASCADES];
+    longint      outside [CASCADES];
+    longint      counted [CASCADES];
+
+    for (int round = 0; round < 2; round++) begin
+      conservative = (round == 0) ? 8'haa : 8'h55;
+      program_subtexel(conservative, 8'hc0);
+      for (int c = 0; c < CASCADES; c++)
+        reg_check(slice_addr(c, W_CONTROL));
+      request_apply();
+      rescued = sb.small_rescued;
+      culled  = sb.small_culled;
+      outside = sb.outside_conservative;
+      counted = sb.cascade_survivors;
+      lengths = '{200, 56};
+      run_batches(lengths, SCENE_SUBTEXEL, 10000);
+      for (int c = 0; c < CASCADES; c++) begin
+        reg_check(slice_addr(c, W_ACTIVE + W_CONTROL));
+        if (c >= 6) begin
+          if (sb.cascade_survivors[c] != counted[c])
+            error($sformatf("cascade %0d passed %0d lanes that its finer cascade excludes", c,
+                            sb.cascade_survivors[c] - counted[c]));
+        end else if (conservative[c] && sb.small_rescued[c] == rescued[c])
+          error($sformatf("no lane passed cascade %0d on CONSERVATIVE alone", c));
+        else if (!conservative[c] && sb.small_culled[c] == culled[c])
+          error($sformatf("no lane was culled as small in cascade %0d with CONSERVATIVE clear", c));
+        if (conservative[c] && sb.outside_conservative[c] == outside[c])
+          error($sformatf("no lane outside the region of cascade %0d with CONSERVATIVE set", c));
+      end
+    end
+    note($sformatf("lanes passing on CONSERVATIVE alone %0d, culled as small without it %0d, outside a conservative region %0d",
+                   sb.small_rescued.sum(), sb.small_culled.sum(), sb.outside_conservative.sum()));
+  endtask
+
+  // CONSERVATIVE changed by applies while beats flow, batches back to back
+  task automatic conservative_midstream();
+    int         lengths[$];
+    int         applies;
+    int         adjacent;
+    logic [7:0] conservative;
+
+    applies  = sb.applies_taken;
+    adjacent = sb.applies_adjacent;
+    program_subtexel(8'h00, 8'h00);
+    request_apply();
+    // Few lanes inside the regions, so that the replay keeps pace and no batch waits for a bank
+    subtexel_outside = 90;
+    for (int i = 0; i < 80; i++)
+      lengths.push_back(200 + int'($urandom_range(300)));
+    stop_stream = 1'b0;
+    fork
+      stream(lengths, SCENE_SUBTEXEL);
+      begin
+        for (int round = 0; round < 6; round++) begin
+          repeat (300 + $urandom_range(600)) @(negedge geo_clk);
+          conservative = (round == 0) ? 8'hff : 8'($urandom);
+          program_subtexel(conservative, 8'h00);
+          hold_first = 1'b1;
+          repeat (2) @(negedge geo_clk);
+          reg_write(A_APPLY, 32'h1);
+          hold_first = 1'b0;
+          wait_apply_taken();
+          reg_check(slice_addr(round, W_ACTIVE + W_CONTROL));
+          reg_check(slice_addr(CASCADES - 1 - round, W_ACTIVE + W_CONTROL));
+        end
+        stop_stream = 1'b1;
+      end
+    join
+    stop_stream = 1'b0;
+    subtexel_outside = 20;
+    wait_idle(20000);
+    if (sb.applies_taken != applies + 7)
+      error($sformatf("%0d applies taken while beats flowed, expected 7", sb.applies_taken - applies));
+    note($sformatf("%0d of the applies loaded on the beat right after the last beat of the batch before",
+                   sb.applies_adjacent - adjacent));
+    if (sb.applies_adjacent == adjacent)
+      error("no apply loaded right behind the previous batch's last beat");
+  endtask
+
+  task automatic test_conservative();
+    logic [31:0] data;
+
+    // CONTROL takes bits 1 and 0 only
+    for (int c = 0; c < CASCADES; c++) begin
+      reg_write(slice_addr(c, W_CONTROL), 32'hffff_fffc | 32'(c % 4));
+      reg_check(slice_addr(c, W_CONTROL));
+    end
+    reg_read(slice_addr(5, W_CONTROL), data);
+    if (data !== 32'h1)
+      error($sformatf("CONTROL written ffff_fffd reads %h", data));
+
+    conservative_edges();
+    conservative_midstream();
+  endtask
+
+  task automatic test_conservative_workload();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    real        rate;
+
+    for (int c = 0; c < CASCADES; c++) begin
+      sets[c] = nested_set(c, c > 0);
+      sets[c][W_CONTROL][CONSERVATIVE] = 1'b1;
+    end
+    program_sets(sets, 8'hff);
+    request_apply();
+    rx.drain_delay = 2;
+    close_by_count = 1'b1;
+    lengths = '{1024, 1024, 1024, 1024, 8192, 8192};
+    stream(lengths, SCENE_CASCADES);
+    wait_idle(40000);
+    rate = real'(sb.triangles) / real'(sb.last_beat_cycle - sb.first_beat_cycle + 1);
+    note($sformatf("%0d triangles, %0d survivors, %.3f survivors per triangle, %0d input stalls, %0d lanes passed a cascade on CONSERVATIVE alone",
+                   sb.triangles, sb.survivors_expected, real'(sb.survivors_expected) / real'(sb.triangles),
+                   sb.stalls_seen, sb.small_rescued.sum()));
+    if (sb.small_rescued.sum() == 0)
+      error("no lane of the workload passed on CONSERVATIVE alone");
+    $display("FIGURE tris_per_cycle %.3f", rate);
+  endtask
+
+  // Early release
+
+  // Survivor words of the pattern scene: count survivors in each of the given words
+  task automatic set_pattern(int words, int full[$], int counts[$]);
+    survivor_words = {};
+    for (int word = 0; word < words; word++)
+      survivor_words.push_back('0);
+    foreach (full[i])
+      survivor_words[full[i]] = random_bits(0, 64, counts[i]);
+  endtask
+
+  function automatic int bank_of_next();
+    return int'(sb.batches_closed % 2);
+  endfunction
+
+  // Batch events that the scoreboard records
+  localparam int SEEN_TAKEN  = 0;
+  localparam int SEEN_CLOSED = 1;
+  localparam int SEEN_EOB    = 2;
+  localparam int SEEN_RISE   = 3;
+
+  function automatic bit seen(int kind, int number);
+    case (kind)
+      SEEN_TAKEN:  return sb.taken_at.exists(number);
+      SEEN_CLOSED: return sb.closed_at.exists(number);
+      SEEN_EOB:    return sb.eob_at.exists(number);
+      default:     return sb.rise_at.exists(number);
+    endcase
+  endfunction
+
+  task automatic wait_for(int kind, int number, int limit, string what);
+    int waited;
+    waited = 0;
+    while (!seen(kind, number)) begin
+      @(negedge geo_clk);
+      waited++;
+      if (waited > limit) begin
+        error($sformatf("%s of batch %0d not seen within %0d cycles", what, number, limit));
+        break;
+      end
+    end
+  endtask
+
+  // Batch A has twelve full words in cascades 0 and 7 and an empty last word. With credit held
+  // back, cascade 0 can send a word and a half and cascade 7 is not even started, so A's bank
+  // stays held while B waits in the queue and C waits at the input. Credit then comes at a
+  // trickle, cascade 7's reader finishes some four words before its end, and C must be taken
+  // into A's bank while A still sends. C closes too, so three batches are unfinished and the
+  // queue holds two.
+  task automatic early_free(int reset_point);
+    slice_set_t  sets [CASCADES];
+    int          lengths[$];
+    int          first;
+    int          bank;
+    int          full[$];
+    int          counts[$];
+    logic [1:0]  states [2];
+    logic [31:0] data;
+    ahb_status_t status;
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
+    bank  = bank_of_next();
+    rx.withhold = 1'b1;
+    lengths = '{416};
+    stream(lengths, SCENE_PATTERN);
+    set_pattern(2, '{0, 1}, '{5, 9});
+    lengths = '{24, 24, 3, 3, 2};
+    stream_done = 1'b0;
+    fork
+      begin
+        stream(lengths, SCENE_PATTERN);
+        stream_done = 1'b1;
+      end
+    join_none
+
+    // Held: B full, C waiting
+    repeat (400) @(negedge geo_clk);
+    if (reset_point == 0) begin
+      geo_reset(GEO_RESET_CYCLES);
+      after_geo_reset();
+      return;
+    end
+    if (sb.batches_closed != first + 2 || sb.batch_open)
+      error($sformatf("%0d batches closed and one open %b while the bank of batch %0d is unread",
+                      sb.batches_closed - first, sb.batch_open, first));
+    states[bank]     = 2'd3;
+    states[1 - bank] = 2'd2;
+    check_status(states, 2'd1, 1'b1, 1'b0, 2'b00, "with the replaying bank unread and the next batch waiting");
+
+    // A trickle of credit: one buffer entry freed every fourth cycle
+    rx.drain_gap = 3;
+    rx.withhold  = 1'b0;
+    wait_for(SEEN_RISE, first, 6000, "w_ready rising");
+    if (reset_point == 1) begin
+      geo_reset(GEO_RESET_CYCLES);
+      after_geo_reset();
+      return;
+    end
+    if (reset_point == 2) begin
+      fab_reset(FAB_RESET_CYCLES);
+      ahb.read(A_ENABLE, data, status);
+      if (status != AHB_OKAY || data !== 32'h81)
+        error($sformatf("first read after fab_rst_n answered %s with %h", status.name(), data));
+    end
+    wait_for(SEEN_TAKEN, first + 2, 100, "first beat");
+    if (sb.eob_at.exists(first))
+      error($sformatf("batch %0d sent its end-of-batch transfer before the next batch took its bank", first));
+    if (reset_point == 3) begin
+      repeat (6) @(negedge geo_clk);
+      geo_reset(GEO_RESET_CYCLES);
+      after_geo_reset();
+      return;
+    end
+
+    // Three unfinished batches, two of them in the queue
+    wait_for(SEEN_CLOSED, first + 2, 200, "close");
+    repeat (30) @(negedge geo_clk);
+    if (sb.eob_at.exists(first))
+      error($sformatf("batch %0d finished before the third batch closed; the case needs a longer tail", first));
+    else begin
+      reg_read(A_STATUS, data);
+      if (data[5:4] !== 2'd2 || data[1:0] !== 2'd2 || data[3:2] !== 2'd2 || data[6] !== 1'b1 || data[7] !== 1'b0)
+        error($sformatf("STATUS %h with three batches unfinished, expected both banks full, two queued, replay busy and w_ready low",
+                        data));
+    end
+    if (reset_point == 4) begin
+      geo_reset(GEO_RESET_CYCLES);
+      after_geo_reset();
+      return;
+    end
+    if (reset_point == 5) begin
+      fab_reset(FAB_RESET_CYCLES);
+      reg_check(A_ACTIVE_ENABLE);
+    end
+
+    wait_for(SEEN_EOB, first, 8000, "end-of-batch transfer");
+    if (sb.rise_at.exists(first) && sb.window_at.exists(first))
+      note($sformatf("batch %0d: w_ready rose %0d cycles after the port first allowed it, %0d cycles before the end-of-batch transfer",
+                     first, sb.rise_at[first] - sb.window_at[first], sb.eob_at[first] - sb.rise_at[first]));
+    wait (stream_done);
+    rx.drain_gap = 0;
+    wait_idle(20000);
+  endtask
+
+  // An access in the first cycle after the reset, then the rest of the stream on cleared registers
+  task automatic after_geo_reset();
+    logic [31:0] data;
+    ahb_status_t status;
+    ahb.read(A_ID, data, status);
+    if (status == AHB_OKAY && data !== ID_VALUE)
+      error($sformatf("first read after geo_rst_n gives %h", data));
+    rx.withhold  = 1'b0;
+    rx.drain_gap = 0;
+    wait (stream_done);
+    wait_idle(5000);
+    reg_check(A_STATUS);
+    reg_check(A_ACTIVE_ENABLE);
+  endtask
+
+  // Use up the block's credits with a batch of that many transfers and eight more, which wait in
+  // the east FIFO, so the sequencer is idle with no credit left.
+  task automatic drain_credits();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    int         survivors;
+    below_one_sets(sets);
+    program_sets(sets, 8'h01);
+    request_apply();
+    rx.withhold = 1'b1;
+    repeat (10) @(negedge geo_clk);
+    survivors = 2 * (rx.held + 8);
+    set_pattern(2, '{0, 1}, '{64, survivors - 64});
+    lengths = '{64};
+    stream(lengths, SCENE_PATTERN);
+    repeat (200) @(negedge geo_clk);
+    if (rx.held != 0)
+      error($sformatf("%0d credits left after a batch that needs more", rx.held));
+  endtask
+
+  // The design review's cases under the early release, with credit held back
+  task automatic early_review_cases();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    int         first;
+    longint     due;
+
+    // A batch without survivors, then one with no cascade enabled: each frees its bank 17 edges
+    // after its closing beat although no credit is left for its end-of-batch transfer.
+    for (int round = 0; round < 2; round++) begin
+      drain_credits();
+      if (round == 1)
+        program_nested(8'h00);
+      request_apply();
+      first = int'(sb.batches_closed);
+      lengths = '{1, 1, 2};
+      stream(lengths, SCENE_OUTSIDE);
+      wait_for(SEEN_RISE, first, 200, "w_ready rising");
+      due = sb.closed_at[first] + RELEASE_IDLE + 1;
+      if (sb.rise_at.exists(first) && sb.rise_at[first] != due)
+        error($sformatf("bank of batch %0d (%s) freed at edge %0d after its closing beat, expected %0d",
+                        first, round ? "no cascade enabled" : "no survivors",
+                        sb.rise_at[first] - sb.closed_at[first] - 1, RELEASE_IDLE));
+      if (sb.eob_at.exists(first))
+        error($sformatf("batch %0d sent its end-of-batch transfer without credit", first));
+      repeat (100) @(negedge geo_clk);
+      rx.withhold = 1'b0;
+      wait_idle(5000);
+    end
+
+    // Empty last words, a disabled cascade and two enabled ones without survivors. Cascade 5 is
+    // the last replayed, and every reader finishes while the transfers wait for credit.
+    below_one_sets(sets);
+    sets[3][W_XLO] = code(1.9);
+    sets[7][W_XLO] = code(1.9);
+    program_sets(sets, 8'hbf);
+    request_apply();
+    set_pattern(8, '{0, 1, 2}, '{40, 30, 50});
+    rx.withhold = 1'b1;
+    first = int'(sb.batches_closed);
+    lengths = '{256};
+    stream(lengths, SCENE_PATTERN);
+    set_pattern(1, '{0}, '{3});
+    lengths = '{1, 1};
+    stream(lengths, SCENE_PATTERN);
+    wait_for(SEEN_RISE, first, 300, "w_ready rising");
+    repeat (200) @(negedge geo_clk);
+    if (sb.eob_at.exists(first))
+      error($sformatf("batch %0d finished before credit came back", first));
+    rx.withhold = 1'b0;
+    wait_idle(5000);
+  endtask
+
+  task automatic test_early_release();
+    early_free(-1);
+    early_review_cases();
+
+    // Each reset alone at points of the early release
+    for (int point = 0; point < 6; point++)
+      early_free(point);
+    lengths_after_resets();
+    note($sformatf("%0d lanes replayed, %0d batches", sb.survivors_sent, sb.batches_closed));
+  endtask
+
+  task automatic lengths_after_resets();
+    int lengths[$];
+    program_nested(8'hff);
+    request_apply();
+    lengths = '{40, 1, 3};
+    run_batches(lengths, SCENE_CASCADES, 5000);
+    reg_check(A_STATUS);
+  endtask
+
+  // The same stimulus twice under credit held back in long stretches: first with beats offered
+  // only where revision A's w_ready would take them, then freely.
+  task automatic test_release_gain();
+    slice_set_t sets [CASCADES];
+    int         lengths[$];
+    int         words[$];
+    int         counts[$];
+    real        rates [2];
+    longint     triangles;
+    bit         done;
+
+    below_one_sets(sets);
+    program_sets(sets, 8'hff);
+    request_apply();
+    set_pattern(8, '{0, 7}, '{12, 8});
+    for (int i = 0; i < 16; i++)
+      lengths.push_back(256);
+
+    for (int phase = 0; phase < 2; phase++) begin
+      wait_idle(20000);
+      sb.first_beat_cycle = -1;
+      triangles = sb.triangles;
+      end_release_only = phase == 0;
+      done = 1'b0;
+      fork
+        begin
+          stream(lengths, SCENE_PATTERN);
+          done = 1'b1;
+        end
+        begin
+          while (!done) begin
+            rx.withhold = 1'b1;
+            repeat (500) @(negedge geo_clk);
+            rx.withhold = 1'b0;
+            repeat (300) @(negedge geo_clk);
+          end
+        end
+      join
+      end_release_only = 1'b0;
+      rx.withhold = 1'b0;
+      rates[phase] = real'(sb.triangles - triangles) / real'(sb.last_beat_cycle - sb.first_beat_cycle + 1);
+    end
+    wait_idle(20000);
+
+    note($sformatf("triangles per cycle with credit held back: %.3f with the end-of-batch release, %.3f as built, gain %.2f",
+                   rates[0], rates[1], rates[1] / rates[0]));
+    $display("FIGURE withheld_tris_per_cycle %.3f", rates[1]);
+    $display("FIGURE withheld_tris_per_cycle_end_of_batch_release %.3f", rates[0]);
+    if (revision_b && rates[1] < 1.1 * rates[0])
+      error($sformatf("the early release gains only %.3f over %.3f triangles per cycle", rates[1], rates[0]));
+  endtask
+
   // End of a run
 
   task automatic finish_run();
@@ -1608,9 +2093,12 @@
       error($sformatf("run ends with %0d beats and %0d batches outstanding", sb.beats.size(), sb.batches.size()));
     note($sformatf("%0d beats, %0d batches, %0d survivors sent, %0d geo_clk cycles",
                    sb.beats_taken, sb.batches_closed, sb.survivors_sent, run_cycles));
-    if (sb.ready_rise_max > 0)
+    if (sb.ready_rise_max > 0 && !revision_b)
       note($sformatf("w_ready rose %0d to %0d cycles after the end-of-batch transfer that freed a bank",
                      sb.ready_rise_min, sb.ready_rise_max));
+    if (revision_b && sb.early_stalls > 0)
+      note($sformatf("%0d stalls on a held bank, w_ready rose after %0d, %0d of them before the held batch's end-of-batch transfer (%0d to %0d cycles ahead of it), %0d at the exact edge of a batch without replay",
+                     sb.early_stalls, sb.early_rises, sb.rises_before_eob, sb.lead_min, sb.lead_max, sb.exact_rises));
     if (sb.timed_batches > 0) begin
       note($sformatf("replay time of %0d batches within the bound, least slack %0d cycles (batch %0d), %0d batches short of credit not timed",
                      sb.timed_batches, sb.least_slack, sb.least_slack_batch, sb.untimed_batches));
@@ -1630,11 +2118,14 @@
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("revision=%s", revision) && revision == "a")
+      revision_b = 1'b0;
     void'($urandom(seed));
-    $display("NOTE test %s seed %0d geo_clk period %0d ps", test, seed, geo_high_ps + geo_low_ps);
+    $display("NOTE test %s seed %0d geo_clk period %0d ps, revision %s", test, seed, geo_high_ps + geo_low_ps,
+             revision_b ? "B" : "A");
     if (self_test() != 0)
       error("reference model self-test failed");
-    if (test == "workload")
+    if (test == "workload" || test == "conservative_workload")
       cycle_limit = 120000;
 
     power_up();
@@ -1650,6 +2141,10 @@
       "registers":         test_registers();
       "resets":            test_resets();
       "empty_beat":        test_empty_beat();
+      "conservative":      test_conservative();
+      "conservative_workload": test_conservative_workload();
+      "early_release":     test_early_release();
+      "release_gain":      test_release_gain();
       default:             error($sformatf("unknown test %s", test));
     endcase
     finish_run();
--- tb/scu_tb_scoreboard.sv
+++ tb/scu_tb_scoreboard.sv
@@ -48,6 +48,11 @@
     int           handover_from[$];
     int           handover_to[$];
     int           handover_idle[$];
+    int           word_at [CASCADES][$];
+    int           word_survivors [CASCADES][$];
+    longint       first_taken;
+    longint       rise_cycle;
+    bit           eob_seen;
   endclass
 
   typedef struct {
@@ -61,7 +66,7 @@
     bit          flagged;
   } beat_record;
 
-  typedef enum int {READY_HIGH, READY_LOW, READY_RISING} ready_rule_t;
+  typedef enum int {READY_HIGH, READY_LOW, READY_RISING, READY_WINDOW} ready_rule_t;
 
   // Register state as software sees it
   slice_set_t  programmed [CASCADES];
@@ -110,6 +115,32 @@
   longint      stall_release = -1;
   longint      stall_since = 0;
 
+  // Revision B: a stall ends when the batch that holds the other bank has been read. The bench
+  // cannot see the slices' last reads, so w_ready must stay low while the port shows that some
+  // reader still has words to read, may rise after that, and must have risen by the edge at which
+  // revision A would raise it. A stall on a batch with no replayed cascade that the sequencer takes
+  // from idle ends at one exact edge.
+  ready_rule_t early_rule = READY_HIGH;
+  batch_record early_batch;
+  longint      early_deadline = -1;
+  longint      early_exact = -1;
+  int          early_stalls = 0;
+  int          early_rises = 0;
+  int          rises_before_eob = 0;
+  int          exact_rises = 0;
+  longint      lead_min = -1;
+  longint      lead_max = -1;
+  longint      last_rise_cycle = -1;
+  int          last_rise_batch = -1;
+  longint      window_from = -1;
+
+  // Edges of each batch since the last geo_clk reset, by batch number
+  longint      taken_at [int];
+  longint      closed_at [int];
+  longint      eob_at [int];
+  longint      rise_at [int];
+  longint      window_at [int];
+
   // Counts since the last geo_clk reset, as the block's registers hold them
   longint      batches_closed = 0;
   longint      eobs_sent = 0;
@@ -129,9 +160,16 @@
   int          ready_rise_min = 1000;
   int          ready_rise_max = 0;
   int          applies_taken = 0;
+  int          applies_adjacent = 0;
   int          kept_lanes = 0;
   longint      cascade_survivors [CASCADES];
 
+  // Effect of CONSERVATIVE: lanes that pass a cascade only because its bit is set, lanes culled as
+  // small with the bit clear, and lanes outside a region whose cascade has the bit set
+  longint      small_rescued [CASCADES];
+  longint      small_culled [CASCADES];
+  longint      outside_conservative [CASCADES];
+
   // Replay time against its bound
   longint      short_cycle = -1;
   int          timed_batches = 0;
@@ -148,6 +186,9 @@
       programmed[c] = '0;
       active[c]     = '0;
       cascade_survivors[c] = 0;
+      small_rescued[c] = 0;
+      small_culled[c] = 0;
+      outside_conservative[c] = 0;
     end
   end
 
@@ -228,9 +269,16 @@
   endfunction
 
   function automatic bit banks_held();
+    if (revision_b)
+      return early_rule == READY_LOW || early_rule == READY_WINDOW;
     return ready_rule == READY_LOW;
   endfunction
 
+  // w_ready at the coming edge under revision A's rule, for a driver that keeps to it
+  function automatic bit end_rule_ready();
+    return ready_rule == READY_HIGH || (ready_rule == READY_RISING && cycle >= ready_rise_edge);
+  endfunction
+
   function automatic bit idle();
     return beats.size() == 0 && batches.size() == 0 && !batch_open;
   endfunction
@@ -264,6 +312,15 @@
     ready_rule = READY_HIGH;
     stall_batch = null;
     stall_release = -1;
+    early_rule = READY_HIGH;
+    early_batch = null;
+    early_deadline = -1;
+    early_exact = -1;
+    taken_at.delete();
+    closed_at.delete();
+    eob_at.delete();
+    rise_at.delete();
+    window_at.delete();
   endfunction
 
   function automatic void clear_registers();
@@ -289,10 +346,13 @@
     stall_release   = eob_edge;
   endfunction
 
-  // w_ready against the bank use
-  function automatic void check_ready();
+  function automatic void advance_end_rule();
     if (ready_rule == READY_RISING && cycle >= ready_rise_edge)
       ready_rule = READY_HIGH;
+  endfunction
+
+  // w_ready against the bank use, revision A
+  function automatic void check_ready();
     if ($isunknown(w_ready))
       error("w_ready is unknown");
     else if (ready_rule == READY_HIGH && w_ready !== 1'b1)
@@ -311,6 +371,136 @@
     end
   endfunction
 
+  // Whether every cascade of the target batch may have read its bank by now. The walk starts at the
+  // east port and lets the slices be up to SEND_SLACK transfers ahead of it. Where they may stand,
+  // a reader has read at most TAIL_WORDS non-empty words beyond the one it sends, and a cascade
+  // started behind it has sent nothing yet. The sequencer takes a batch only when the one before it
+  // has sent every transfer.
+  function automatic bit may_be_read(batch_record target);
+    batch_record batch;
+    int          slack;
+    int          from;
+    int          word;
+    int          left;
+    int          needed;
+    int          reach;
+
+    if (cycle < target.close_cycle + RELEASE_IDLE + 1)
+      return 1'b0;
+    slack = SEND_SLACK;
+    foreach (batches[i]) begin
+      batch = batches[i];
+      for (int c = batch.cascade; c < CASCADES; c++) begin
+        if (!batch.enable[c] || !batch.has_survivors[c])
+          continue;
+        from  = (c == batch.cascade) ? batch.index : 0;
+        reach = -1;
+        foreach (batch.word_at[c][k]) begin
+          word = batch.word_at[c][k];
+          if (64 * word + 64 <= from)
+            left = 0;
+          else if (64 * word >= from)
+            left = batch.word_survivors[c][k];
+          else
+            left = $countones(batch.survivors[c][64 * word +: 64] >> (from - 64 * word));
+          if (left == 0)
+            continue;
+          needed = (left + 1) / 2;
+          if (needed > slack) begin
+            reach = k;
+            break;
+          end
+          slack -= needed;
+        end
+        if (reach >= 0) begin
+          if (batch != target)
+            return 1'b0;
+          if (batch.word_at[c].size() - 1 > reach + TAIL_WORDS)
+            return 1'b0;
+          for (int later = c + 1; later < CASCADES; later++)
+            if (batch.enable[later] && batch.has_survivors[later] && batch.word_at[later].size() - 1 > TAIL_WORDS)
+              return 1'b0;
+          return 1'b1;
+        end
+      end
+      if (batch == target)
+        return 1'b1;
+    end
+    return 1'b1;
+  endfunction
+
+  // A closing beat finds the other bank held by the given batch.
+  function automatic void hold_bank(batch_record holder);
+    bit replayed;
+    replayed = (holder.enable & holder.has_survivors) != 8'h00;
+    early_rule     = READY_LOW;
+    early_batch    = holder;
+    early_deadline = -1;
+    early_exact    = -1;
+    if (!replayed && batches[0] == holder && eob_cycle <= holder.close_cycle + 8)
+      early_exact = holder.close_cycle + RELEASE_IDLE + 1;
+    early_stalls++;
+  endfunction
+
+  // w_ready against the bank use, revision B
+  function automatic void check_early_ready();
+    bit low_required;
+    bit high_required;
+
+    if ($isunknown(w_ready)) begin
+      error("w_ready is unknown");
+      return;
+    end
+    if (early_rule == READY_HIGH) begin
+      if (w_ready !== 1'b1)
+        error("w_ready low while a bank is free for the next batch");
+      return;
+    end
+
+    low_required  = 1'b0;
+    high_required = 1'b0;
+    if (early_exact >= 0) begin
+      low_required  = cycle < early_exact;
+      high_required = cycle >= early_exact;
+    end else begin
+      if (early_rule == READY_LOW && early_batch != null)
+        low_required = !may_be_read(early_batch);
+      if (early_rule == READY_LOW && !low_required) begin
+        early_rule  = READY_WINDOW;
+        window_from = cycle;
+        if (early_batch != null)
+          window_at[early_batch.number] = cycle;
+      end
+      high_required = early_deadline >= 0 && cycle >= early_deadline;
+    end
+
+    if (low_required && w_ready === 1'b1)
+      error($sformatf("w_ready high %0d cycles after batch %0d closed, while %s",
+                      cycle - early_batch.close_cycle, early_batch.number,
+                      (early_exact >= 0) ? $sformatf("its release is due at edge %0d", early_exact)
+                                         : "a reader of it can still have words to read"));
+    if (high_required && w_ready !== 1'b1)
+      error($sformatf("w_ready still low %0d cycles after batch %0d closed, due by edge %0d",
+                      (early_batch != null) ? cycle - early_batch.close_cycle : 0,
+                      (early_batch != null) ? early_batch.number : -1,
+                      (early_exact >= 0) ? early_exact : early_deadline));
+    if (w_ready !== 1'b1)
+      return;
+
+    early_rule = READY_HIGH;
+    early_rises++;
+    last_rise_cycle = cycle;
+    if (early_exact >= 0)
+      exact_rises++;
+    if (early_batch != null) begin
+      early_batch.rise_cycle = cycle;
+      rise_at[early_batch.number] = cycle;
+      last_rise_batch = early_batch.number;
+      if (!early_batch.eob_seen)
+        rises_before_eob++;
+    end
+  endfunction
+
   function automatic void check_vis();
     beat_record expected;
     int         latency;
@@ -578,8 +768,18 @@
       void'(batches.pop_front());
       eobs_sent++;
       eob_cycle = cycle;
+      batch.eob_seen = 1'b1;
+      eob_at[batch.number] = cycle;
       if (ready_rule == READY_LOW && stall_batch == batch)
         release_ready(cycle);
+      if (early_rule != READY_HIGH && early_batch == batch)
+        early_deadline = cycle + 2;
+      if (batch.rise_cycle >= 0) begin
+        if (lead_min < 0 || cycle - batch.rise_cycle < lead_min)
+          lead_min = cycle - batch.rise_cycle;
+        if (cycle - batch.rise_cycle > lead_max)
+          lead_max = cycle - batch.rise_cycle;
+      end
       if (batch.sent >= 64) begin
         rate = real'(batch.sent) / real'(batch.last_sent - batch.first_sent + 1);
         if (rep_windows == 0 || rate < min_rep_rate)
@@ -634,6 +834,45 @@
     end
   endfunction
 
+  function automatic void count_conservative(box_t box, logic [7:0] enable);
+    slice_set_t narrow;
+    bit         wide;
+    for (int c = 0; c < CASCADES; c++) begin
+      if (!enable[c])
+        continue;
+      wide   = active[c][W_CONTROL][CONSERVATIVE];
+      narrow = active[c];
+      narrow[W_CONTROL][CONSERVATIVE] = 1'b0;
+      if (!overlaps(box, narrow)) begin
+        if (wide)
+          outside_conservative[c]++;
+      end else if (!excluded(box, narrow) && small_box(box, narrow)) begin
+        if (wide)
+          small_rescued[c]++;
+        else
+          small_culled[c]++;
+      end
+    end
+  endfunction
+
+  // Non-empty words of each cascade of a closed batch
+  function automatic void list_words(batch_record batch);
+    int count;
+    for (int c = 0; c < CASCADES; c++) begin
+      batch.word_at[c]        = {};
+      batch.word_survivors[c] = {};
+      if (!batch.has_survivors[c])
+        continue;
+      for (int word = 0; word < (2 * batch.beats + 63) / 64; word++) begin
+        count = $countones(batch.survivors[c][64 * word +: 64]);
+        if (count != 0) begin
+          batch.word_at[c].push_back(word);
+          batch.word_survivors[c].push_back(count);
+        end
+      end
+    end
+  endfunction
+
   function automatic void take_beat();
     batch_record batch;
     beat_record  expected;
@@ -651,6 +890,8 @@
         active_enable = enable_programmed;
         apply_armed   = 1'b0;
         applies_taken++;
+        if (last_beat_cycle == cycle - 1)
+          applies_adjacent++;
       end
       batch = new();
       batch.number        = int'(batches_closed);
@@ -664,6 +905,10 @@
       batch.sent          = 0;
       batch.transfers     = 0;
       batch.inner_idle    = 0;
+      batch.first_taken   = cycle;
+      taken_at[batch.number] = cycle;
+      batch.rise_cycle    = -1;
+      batch.eob_seen      = 1'b0;
       for (int c = 0; c < CASCADES; c++)
         batch.survivors[c] = '0;
       batches.push_back(batch);
@@ -696,6 +941,8 @@
         box = form_box(w_pos, lane);
         if (box.keep)
           kept_lanes++;
+        else
+          count_conservative(box, batch.enable);
       end
       for (int c = 0; c < CASCADES; c++)
         if (vector[c]) begin
@@ -738,6 +985,21 @@
       batch.close_cycle = cycle;
       batch_open        = 1'b0;
       batches_closed++;
+      closed_at[batch.number] = cycle;
+      list_words(batch);
+
+      // Revision B: the batch before this one may still hold the other bank. Its end-of-batch
+      // transfer seen at this very edge leaves w_ready free to fall here or not.
+      if (batches.size() >= 2) begin
+        hold_bank(batches[batches.size() - 2]);
+        stall_since = cycle;
+      end else if (eob_cycle == cycle) begin
+        early_stalls++;
+        early_rule     = READY_WINDOW;
+        early_batch    = null;
+        early_deadline = cycle + 2;
+        early_exact    = -1;
+      end
 
       // The other bank is still held while an older batch waits for its end-of-batch transfer.
       // A transfer seen at this very edge frees that bank one edge too late, so w_ready still
@@ -764,7 +1026,11 @@
   endfunction
 
   function automatic void check_running();
-    check_ready();
+    advance_end_rule();
+    if (revision_b)
+      check_early_ready();
+    else
+      check_ready();
     check_vis();
     check_replay();
     if (w_valid === 1'b1 && w_ready === 1'b1)
@@ -817,6 +1083,7 @@
       if (!running) begin
         if (high_edges == 1) begin
           ready_rule = READY_HIGH;
+          early_rule = READY_HIGH;
           running    = 1'b1;
         end
         high_edges <= high_edges + 1;
--- tb/scu_tb_stimulus.sv
+++ tb/scu_tb_stimulus.sv
@@ -10,7 +10,8 @@
     SCENE_FINEST,
     SCENE_BEYOND,
     SCENE_EDGES,
-    SCENE_PATTERN
+    SCENE_PATTERN,
+    SCENE_SUBTEXEL
   } scene_t;
 
   // Cluster state of the cascade scene
@@ -291,6 +292,54 @@
     return index / 64 < survivor_words.size() && survivor_words[index / 64][index % 64];
   endfunction
 
+  // Grid of the sub-texel scene: 256 texels per unit from origin 0, regions [-0.5, 0.5) in x and y
+  localparam real SUBTEXEL = 1.0 / 256.0;
+  int subtexel_outside = 20;
+
+  function automatic slice_set_t subtexel_set(bit conservative, bit exclude);
+    slice_set_t set;
+    set = with_region('0, W_XLO, 0.5);
+    set = with_region(set, W_FINER, 0.5);
+    set[W_SCALE_X]  = 24'h010000;
+    set[W_SCALE_Y]  = 24'h010000;
+    set[W_CONTROL]  = {22'b0, conservative, exclude};
+    return set;
+  endfunction
+
+  // A triangle over [x0, x1] x [y0, y1] in texels of the sub-texel grid
+  function automatic logic [575:0] texel_triangle(logic [575:0] pos, int lane, real x0, real x1, real y0, real y1);
+    real corners [3][2];
+    corners = '{'{x0, y0}, '{x1, y0}, '{(x0 + x1) / 2.0, y1}};
+    for (int vertex = 0; vertex < 3; vertex++) begin
+      pos[at(lane, vertex, 0) +: 32] = fp32(corners[vertex][0] * SUBTEXEL);
+      pos[at(lane, vertex, 1) +: 32] = fp32(corners[vertex][1] * SUBTEXEL);
+      pos[at(lane, vertex, 2) +: 32] = fp32(uniform(-0.9, 0.9));
+    end
+    return pos;
+  endfunction
+
+  // Triangles smaller than a texel. In quarter texels a box [4k + 0.2, 4k + 0.9] rounds to
+  // [4k, 4k + 1] and one across a texel edge [4k + 3.2, 4k + 4.8] to [4k + 3, 4k + 5]; neither holds
+  // a centre (4k + 2), but both touch a texel.
+  function automatic logic [575:0] subtexel_beat();
+    logic [575:0] pos;
+    real          x;
+    real          y;
+    pos = '0;
+    for (int lane = 0; lane < 2; lane++) begin
+      x = real'($urandom_range(239)) - 120.0;
+      y = real'($urandom_range(239)) - 120.0;
+      case (($urandom_range(99) < subtexel_outside) ? 4 : $urandom_range(3))
+        0: pos = texel_triangle(pos, lane, x + 0.05, x + 0.22, y + 0.3, y + 0.7);
+        1: pos = texel_triangle(pos, lane, x + 0.78, x + 0.95, y + 0.05, y + 0.2);
+        2: pos = texel_triangle(pos, lane, x + 0.8, x + 1.2, y + 0.3, y + 0.7);
+        3: pos = texel_triangle(pos, lane, x + 0.3, x + 0.7, y + 0.3, y + 0.7);
+        default: pos = texel_triangle(pos, lane, 160.0 + x / 4.0, 160.2 + x / 4.0, y + 0.05, y + 0.2);
+      endcase
+    end
+    return pos;
+  endfunction
+
   function automatic logic [575:0] beat(scene_t scene);
     logic [575:0] pos;
 
@@ -299,6 +348,7 @@
       SCENE_SPECIAL:  return special_beat();
       SCENE_BEYOND:   return beyond_beat();
       SCENE_EDGES:    return edge_beat();
+      SCENE_SUBTEXEL: return subtexel_beat();
       default: ;
     endcase
 
