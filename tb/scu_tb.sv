// Self-checking top-level testbench, one run per +test=NAME
module scu_tb;
  import scu_ref_model::*;
  import scu_tb_common::*;
  import scu_tb_stimulus::*;

  localparam int FAB_HALF_PS   = 1250;
  localparam int FAB_OFFSET_PS = 317;
  localparam int GEO_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 4;
  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_ENABLE        = 12'h004;
  localparam logic [11:0] A_APPLY         = 12'h008;
  localparam logic [11:0] A_ACTIVE_ENABLE = 12'h00c;
  localparam logic [11:0] A_STATUS        = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h5343_0008;

  // Clocks and resets
  logic geo_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic geo_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // West port
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [1:0]   w_tri_en = 2'b00;
  logic         w_last = 1'b0;
  logic [575:0] w_pos = '0;

  // East ports
  logic [1:0]  e_vis_valid;
  logic [15:0] e_vis;
  logic [13:0] e_vis_idx;
  logic [1:0]  e_rep_valid;
  logic [27:0] e_rep_idx;
  logic [5:0]  e_rep_casc;
  logic        e_rep_eob;
  logic [1:0]  e_rep_credit;
  logic        credit_short;

  // Register port
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Scan is off
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  scu_top dut (
    .geo_clk      (geo_clk),
    .fab_clk      (fab_clk),
    .geo_rst_n    (geo_rst_n),
    .fab_rst_n    (fab_rst_n),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_tri_en     (w_tri_en),
    .w_last       (w_last),
    .w_pos        (w_pos),
    .e_vis_valid  (e_vis_valid),
    .e_vis        (e_vis),
    .e_vis_idx    (e_vis_idx),
    .e_rep_valid  (e_rep_valid),
    .e_rep_idx    (e_rep_idx),
    .e_rep_casc   (e_rep_casc),
    .e_rep_eob    (e_rep_eob),
    .e_rep_credit (e_rep_credit),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // A single-slave bus: the bus's ready is this slave's own
  assign hready = hreadyout;

  scu_tb_ahb_master ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  scu_tb_credit_rx rx (
    .geo_clk      (geo_clk),
    .geo_rst_n    (geo_rst_n),
    .e_rep_valid  (e_rep_valid),
    .e_rep_eob    (e_rep_eob),
    .e_rep_credit (e_rep_credit),
    .credit_short (credit_short)
  );

  scu_tb_scoreboard sb (
    .geo_clk     (geo_clk),
    .geo_rst_n   (geo_rst_n),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_tri_en    (w_tri_en),
    .w_last      (w_last),
    .w_pos       (w_pos),
    .e_vis_valid (e_vis_valid),
    .e_vis       (e_vis),
    .e_vis_idx   (e_vis_idx),
    .e_rep_valid (e_rep_valid),
    .e_rep_idx   (e_rep_idx),
    .e_rep_casc  (e_rep_casc),
    .e_rep_eob   (e_rep_eob),
    .credit_short (credit_short)
  );

  // Every offered beat carries a lane
  // The slice loads its active set and tags the first and last beats of a batch only on a beat
  // with a lane present, so a beat with w_tri_en 00 can lose an apply or the last word.
  always @(posedge geo_clk)
    if (w_valid === 1'b1)
      assert (w_tri_en !== 2'b00)
        else error($sformatf("w_valid high with w_tri_en %b at the west input", w_tri_en));

  // Run settings
  string  test = "workload";
  int     seed = 1;
  real    period_ns = 0.909;
  int     geo_high_ps = 454;
  int     geo_low_ps = 455;
  longint run_cycles = 0;
  longint cycle_limit = 200000;

  // Beat driver settings
  bit     hold_first = 1'b0;
  int     single_percent = 0;
  int     gap_percent = 0;
  bit     lane_one_only = 1'b0;
  int     outside_from = -1;
  int     outside_until = 0;
  bit     close_by_count = 1'b0;
  bit     stop_stream = 1'b0;
  int     empty_position = -1;

  // Clocks: fab_clk starts at an odd offset so that the two clocks drift through every phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    geo_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    geo_low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - geo_high_ps;
    forever begin
      #(geo_low_ps * 1ps);
      geo_clk = 1'b1;
      #(geo_high_ps * 1ps);
      geo_clk = 1'b0;
    end
  end

  initial begin
    #(FAB_OFFSET_PS * 1ps);
    forever begin
      #(FAB_HALF_PS * 1ps);
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge geo_clk) begin
    run_cycles <= run_cycles + 1;
    geo_cycle  <= run_cycles + 1;
  end

  // Watchdog and error limit
  initial begin
    wait (run_cycles > cycle_limit || errors > 200);
    if (run_cycles > cycle_limit)
      error($sformatf("watchdog: run %s still going after %0d geo_clk cycles", test, cycle_limit));
    finish_run();
  end

  // Register addresses and access
  function automatic logic [11:0] slice_addr(int slice, int word);
    return 12'(256 * (slice + 1) + 4 * word);
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_status_t status;
    ahb.write(addr, data, status);
    if (status != AHB_OKAY)
      error($sformatf("write %h to %h answered %s", data, addr, status.name()));
    else
      sb.write_model(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_status_t status;
    ahb.read(addr, data, status);
    if (status != AHB_OKAY)
      error($sformatf("read of %h answered %s", addr, status.name()));
  endtask

  // Read against the register model
  task automatic reg_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] care;
    ahb_status_t status;
    bit          mapped;

    mapped = sb.read_model(addr, expected, care);
    ahb.read(addr, data, status);
    if (!mapped) begin
      if (status != AHB_ERROR)
        error($sformatf("read of unmapped %h answered %s", addr, status.name()));
      return;
    end
    if (status != AHB_OKAY)
      error($sformatf("read of %h answered %s", addr, status.name()));
    else if ((data & care) !== (expected & care))
      error($sformatf("read of %h gives %h, expected %h (mask %h)", addr, data, expected, care));
    if (addr == A_STATUS && status == AHB_OKAY && int'(data[21:16]) != rx.held)
      error($sformatf("STATUS credits %0d, the receiver has granted %0d", data[21:16], rx.held));
  endtask

  task automatic expect_status(logic [11:0] addr, logic write, logic [2:0] size, ahb_status_t expected);
    ahb.add(2'b10, write, addr, size, 32'hdead_beef);
    ahb.run();
    if (ahb.responses[0].status != expected)
      error($sformatf("%s of %h with hsize %b answered %s, expected %s", write ? "write" : "read",
                      addr, size, ahb.responses[0].status.name(), expected.name()));
  endtask

  // Resets: asserted at a falling edge, low for exactly the given number of rising edges.
  // The task returns after the last low edge; the release follows at the next falling edge.
  task automatic geo_reset(int cycles);
    @(negedge geo_clk);
    geo_rst_n = 1'b0;
    repeat (cycles) @(posedge geo_clk);
    fork
      begin
        @(negedge geo_clk);
        geo_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic fab_reset(int cycles);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    fork
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic power_up();
    geo_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fork
      geo_reset(GEO_RESET_CYCLES + 4);
      fab_reset(FAB_RESET_CYCLES + 1);
    join
    @(negedge fab_clk);
    repeat (8) @(negedge geo_clk);
  endtask

  // Register sets
  task automatic program_sets(slice_set_t sets [CASCADES], logic [7:0] enable);
    for (int c = 0; c < CASCADES; c++)
      for (int word = 0; word < SET_WORDS; word++)
        if (sb.programmed[c][word] !== sets[c][word] || word == W_CONTROL)
          reg_write(slice_addr(c, word), slice_word_read(sets[c], word));
    reg_write(A_ENABLE, {24'b0, enable});
  endtask

  // Nested cascades, exclusion as software sets it
  task automatic program_nested(logic [7:0] enable);
    slice_set_t sets [CASCADES];
    for (int c = 0; c < CASCADES; c++)
      sets[c] = nested_set(c, c > 0 && enable[c - 1]);
    program_sets(sets, enable);
  endtask

  // No first beat may be taken while the apply write is on its way, so that the bench
  // knows which batch loads the new sets.
  task automatic request_apply();
    hold_first = 1'b1;
    repeat (2) @(negedge geo_clk);
    reg_write(A_APPLY, 32'h1);
    hold_first = 1'b0;
  endtask

  task automatic wait_apply_taken();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(A_APPLY, data);
      polls++;
      if (polls > 2000) begin
        error("APPLY still pending after 2000 reads");
        break;
      end
    end while (data[0] === 1'b1);
    if (sb.apply_armed)
      error("APPLY reads 0 before any first beat loaded the sets");
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!sb.idle() || rx.drain_at.size() != 0) begin
      @(negedge geo_clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("not idle after %0d cycles: %0d beats and %0d batches outstanding",
                        limit, sb.beats.size(), sb.batches.size()));
        break;
      end
    end
    repeat (4) @(negedge geo_clk);
  endtask

  // Beat driver: batches of the given lengths back to back. The batch position comes from
  // the scoreboard, so that a batch dropped by a reset simply starts again.
  task automatic stream(int lengths[$], scene_t scene);
    int           length;
    int           position;
    bit           presented;
    bit           closes;
    longint       taken_before;
    logic [575:0] pos;

    length    = lengths.pop_front();
    presented = 1'b0;
    closes    = 1'b0;
    taken_before = sb.beats_taken;
    forever begin
      @(negedge geo_clk);
      if (presented && sb.beats_taken != taken_before) begin
        presented = 1'b0;
        if (closes) begin
          if (length == BATCH_BEATS)
            close_by_count = 1'b0;
          if (lengths.size() == 0 || stop_stream)
            break;
          length = lengths.pop_front();
        end
      end

      position = sb.batch_open ? sb.beat_count : 0;
      if (!presented) begin
        pattern_index = 2 * position;
        pos = beat((position < outside_until || (outside_from >= 0 && position >= outside_from))
                   ? SCENE_OUTSIDE : scene);
        w_tri_en = 2'b11;
        if ($urandom_range(99) < single_percent) begin
          w_tri_en = (lane_one_only && $urandom_range(1) == 1) ? 2'b10 : 2'b01;
          // The absent lane carries junk, NaN included, which must be ignored.
          if (w_tri_en == 2'b01)
            pos[575:288] = {9{32'h7fc0_0000 ^ 32'($urandom_range(255))}};
          else
            pos[287:0] = {9{32'h7fc0_0000 ^ 32'($urandom_range(255))}};
        end
        if (position == empty_position)
          w_tri_en = 2'b00;
        w_pos  = pos;
        closes = position == length - 1;
        w_last = closes && !(close_by_count && length == BATCH_BEATS);
      end

      w_valid = 1'b1;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        w_valid = 1'b0;
      if (position == 0 && hold_first)
        w_valid = 1'b0;
      presented    = w_valid;
      taken_before = sb.beats_taken;
    end
    w_valid = 1'b0;
    w_last  = 1'b0;
  endtask

  // Stream, then drain
  task automatic run_batches(int lengths[$], scene_t scene, int limit);
    stream(lengths, scene);
    wait_idle(limit);
  endtask

  // Runs

  task automatic test_workload();
    int  lengths[$];
    real rate;

    program_nested(8'hff);
    request_apply();
    rx.drain_delay = 2;
    close_by_count = 1'b1;
    lengths = '{1024, 1024, 1024, 1024, 8192, 8192};
    stream(lengths, SCENE_CASCADES);
    wait_idle(40000);
    rate = real'(sb.triangles) / real'(sb.last_beat_cycle - sb.first_beat_cycle + 1);
    note($sformatf("%0d triangles, %0d survivors, %.3f survivors per triangle, %0d input stalls",
                   sb.triangles, sb.survivors_expected, real'(sb.survivors_expected) / real'(sb.triangles),
                   sb.stalls_seen));
    $display("FIGURE tris_per_cycle %.3f", rate);
  endtask

  // One batch of the pattern scene with survivors only in the given words, counts[i] of them in
  // words[i], and every other word empty. The replay time is noted and must be checked.
  task automatic sparse_batch(int beats, logic [7:0] enable, int words[$], int counts[$]);
    slice_set_t sets [CASCADES];
    int         lengths[$];
    int         timed;

    below_one_sets(sets);
    program_sets(sets, enable);
    request_apply();
    survivor_words = {};
    for (int word = 0; word < (beats + 31) / 32; word++)
      survivor_words.push_back('0);
    foreach (words[i])
      survivor_words[words[i]] = random_bits(0, 64, counts[i]);

    timed = sb.timed_batches;
    sb.slack_notes = 1'b1;
    lengths = '{beats};
    run_batches(lengths, SCENE_PATTERN, 20000);
    sb.slack_notes = 1'b0;
    survivor_words = {};
    if (sb.timed_batches != timed + 1)
      error($sformatf("sparse batch of %0d beats (enable %h) not timed against the replay bound", beats, enable));
  endtask

  // Few survivor words in large banks, so that a reader that reads an empty word shows in the
  // replay time. Banks alternate, so the third batch reuses the first one's bank with a last word
  // below the first one's survivors at word 166.
  task automatic sparse_banks();
    sparse_batch(8192, 8'hff, '{3, 81, 131, 166, 200, 255}, '{1, 3, 2, 5, 1, 64});
    sparse_batch(4832, 8'h01, '{130, 140}, '{2, 1});
    sparse_batch(4832, 8'h80, '{81}, '{1});
    sparse_batch(8192, 8'h10, '{255}, '{3});
    sparse_batch(2688, 8'h01, '{81}, '{2});
    sparse_batch(2688, 8'h08, '{40, 63, 83}, '{4, 1, 2});
  endtask

  task automatic test_dense_replay();
    slice_set_t sets [CASCADES];
    int         lengths[$];

    for (int c = 0; c < CASCADES; c++)
      sets[c] = open_set();
    program_sets(sets, 8'hff);
    request_apply();
    rx.drain_delay = 1;
    lengths = '{512, 512};
    run_batches(lengths, SCENE_DENSE, 20000);
    if (sb.survivors_expected != 8 * sb.triangles)
      error($sformatf("dense scene: %0d survivors for %0d triangles", sb.survivors_expected, sb.triangles));
    if (sb.rep_windows == 0)
      error("no replay window measured");
    $display("FIGURE rep_per_cycle %.3f", sb.min_rep_rate);

    // Sparse words in every cascade
    below_one_sets(sets);
    program_sets(sets, 8'hff);
    request_apply();
    sparse_words(64);
    lengths = '{32 * survivor_words.size()};
    run_batches(lengths, SCENE_PATTERN, 20000);
    note($sformatf("%0d sparse survivor words replayed in every cascade", survivor_words.size()));
    survivor_words = {};

    sparse_banks();
  endtask

  task automatic test_short_batches();
    slice_set_t sets [CASCADES];
    int         lengths[$];
    int         choices[$];
    int         starts[$];

    program_nested(8'hff);
    request_apply();
    choices = '{1, 1, 1, 2, 2, 3, 3, 4, 5, 31, 32, 33, 33, 64, 65};
    lengths = '{1, 1, 2, 1, 3, 33, 1, 2};
    for (int i = 0; i < 70; i++)
      lengths.push_back(choices[$urandom_range(choices.size() - 1)]);
    single_percent = 15;
    gap_percent    = 10;
    run_batches(lengths, SCENE_CASCADES, 20000);

    // Survivors start at words 3, 2, 1, 0 and 0, so every batch's first non-empty word lies
    // below that of the batch before it in the same bank.
    below_one_sets(sets);
    program_sets(sets, 8'hff);
    request_apply();
    starts = '{100, 80, 40, 20, 0, 0};
    foreach (starts[i]) begin
      outside_until = starts[i];
      lengths = '{starts[i] + 24};
      stream(lengths, SCENE_DENSE);
    end
    outside_until = 0;
    wait_idle(20000);
  endtask

  // Both banks held, the older batch waiting for credit that does not come. The sequencer may
  // already have moved on to the newer batch, so the close queue holds one entry or none. Each
  // batch has at most two words per cascade, so after the long wait every replaying bank has been
  // read to its end.
  int status_checks = 0;

  task automatic check_stalled_status();
    logic [31:0] data;
    int          full_banks;
    status_checks++;
    reg_read(A_STATUS, data);
    full_banks = int'(data[1:0] == 2'd2) + int'(data[3:2] == 2'd2);
    if (data[7] !== 1'b0 || data[1:0] < 2 || data[3:2] < 2 || data[5:4] > 2'd1 || data[6] !== 1'b1 ||
        int'(data[5:4]) != full_banks || data[8] !== (data[1:0] == 2'd3) || data[9] !== (data[3:2] == 2'd3) ||
        int'(data[21:16]) != rx.held)
      error($sformatf("STATUS %h with both banks held and %0d credits granted", data, rx.held));
  endtask

  // Whole STATUS word against the expected fields; credits come from the receiver
  task automatic check_status(logic [1:0] states [2], logic [1:0] queued, logic busy, logic ready,
                              logic [1:0] read, string situation);
    logic [31:0] data;
    logic [31:0] expected;
    expected = {10'b0, 6'(rx.held), 6'b0, read, ready, busy, queued, states[1], states[0]};
    reg_read(A_STATUS, data);
    if (data !== expected)
      error($sformatf("STATUS %h %s, expected %h", data, situation, expected));
  endtask

  // Replays held up by withheld credit, with all cascades open
  task automatic test_withheld_status();
    slice_set_t sets [CASCADES];
    int         lengths[$];
    int         bank;
    logic [1:0] states [2];

    for (int c = 0; c < CASCADES; c++)
      sets[c] = open_set();
    program_sets(sets, 8'hff);
    request_apply();

    // Every cascade has eight full words, more than a reader can hold. One batch goes to each bank.
    for (int round = 0; round < 2; round++) begin
      bank = int'(sb.batches_closed % 2);
      rx.withhold = 1'b1;
      lengths = '{256};
      stream(lengths, SCENE_DENSE);
      repeat (300) @(negedge geo_clk);
      if (rx.held != 0)
        error($sformatf("%0d credits left after 300 cycles of a dense replay", rx.held));
      states[bank]     = 2'd3;
      states[1 - bank] = 2'd0;
      check_status(states, 2'd0, 1'b1, 1'b1, 2'b00,
                   $sformatf("while the first cascade of bank %0d still has words to read", bank));

      // A second batch waits behind it
      if (round == 1) begin
        lengths = '{40};
        stream(lengths, SCENE_DENSE);
        repeat (100) @(negedge geo_clk);
        states[1 - bank] = 2'd2;
        check_status(states, 2'd1, 1'b1, 1'b0, 2'b00, "with the second batch waiting for the replaying bank");
      end
      rx.withhold = 1'b0;
      wait_idle(20000);
      reg_check(A_STATUS);
    end

    // Two words per cascade: every reader finishes while the transfers wait for credit
    for (int round = 0; round < 2; round++) begin
      repeat (20) @(negedge geo_clk);
      rx.withhold = 1'b1;
      bank = int'(sb.batches_closed % 2);
      lengths = '{40};
      stream(lengths, SCENE_DENSE);
      repeat (300) @(negedge geo_clk);
      if (rx.held != 0)
        error($sformatf("%0d credits left after 300 cycles of a dense replay", rx.held));
      states[bank]     = 2'd3;
      states[1 - bank] = 2'd0;
      check_status(states, 2'd0, 1'b1, 1'b1, 2'(1 << bank),
                   $sformatf("with every cascade of bank %0d read and the transfers held", bank));
      rx.withhold = 1'b0;
      wait_idle(20000);
      reg_check(A_STATUS);
    end
  endtask

  task automatic test_credit_starvation();
    int lengths[$];
    bit done;

    program_nested(8'hff);
    request_apply();
    for (int i = 0; i < 24; i++)
      lengths.push_back(1 + int'($urandom_range(47)));
    rx.withhold  = 1'b1;
    rx.drain_gap = 2;
    done = 1'b0;
    fork
      begin
        stream(lengths, SCENE_CASCADES);
        done = 1'b1;
      end
      begin
        // Credit withheld in long stretches
        while (!done) begin
          repeat (600 + $urandom_range(900)) @(negedge geo_clk);
          if (sb.banks_held() && rx.held == 0 && sb.cycle - sb.stall_since > 200)
            check_stalled_status();
          rx.withhold = 1'b0;
          repeat (10 + $urandom_range(60)) @(negedge geo_clk);
          rx.withhold = 1'b1;
        end
        rx.withhold = 1'b0;
      end
    join
    wait_idle(20000);
    if (sb.stalls_seen == 0)
      error("credit starvation never filled both banks");
    note($sformatf("%0d input stalls on full banks, STATUS read %0d times while both were held",
                   sb.stalls_seen, status_checks));
    if (status_checks == 0)
      error("STATUS never read while both banks were held");

    test_withheld_status();
  endtask

  // Next set for an apply
  task automatic next_midstream_sets(int round, output slice_set_t sets [CASCADES], output logic [7:0] enable);
    real shift;
    enable = 8'($urandom) | 8'h81;
    if (round == 2)
      enable = 8'h0f;
    for (int c = 0; c < CASCADES; c++) begin
      sets[c] = nested_set(c, c > 0 && enable[c - 1]);
      shift = uniform(-0.25, 0.25) * radius(c);
      for (int word = W_XLO; word <= W_YHI; word++)
        sets[c][word] = sets[c][word] + code(shift);
      if (c > 0)
        for (int word = W_FINER; word < W_FINER + 4; word++)
          sets[c][word] = sets[c][word] + code(shift);
      sets[c][W_SCALE_X] = sets[c][W_SCALE_X] >> $urandom_range(1);
    end
  endtask

  task automatic test_apply_midstream();
    int          lengths[$];
    slice_set_t  sets [CASCADES];
    logic [7:0]  enable;
    logic [31:0] data;

    program_nested(8'hff);
    request_apply();
    for (int i = 0; i < 200; i++)
      lengths.push_back(60 + int'($urandom_range(300)));
    gap_percent = 5;
    fork
      stream(lengths, SCENE_CASCADES);
      begin
        for (int round = 0; round < 5; round++) begin
          repeat (200 + $urandom_range(400)) @(negedge geo_clk);

          // Rewrite sets while beats flow
          next_midstream_sets(round, sets, enable);
          program_sets(sets, enable);
          reg_check(slice_addr(round, W_XLO));
          reg_check(slice_addr(round, W_ACTIVE + W_XHI));
          reg_check(A_ACTIVE_ENABLE);

          // Apply and read back pending
          hold_first = 1'b1;
          repeat (2) @(negedge geo_clk);
          reg_write(A_APPLY, 32'h1);
          if (round == 1)
            reg_write(A_APPLY, 32'h1);
          reg_read(A_APPLY, data);
          if (data !== 32'h1)
            error($sformatf("APPLY reads %h while the request is pending", data));
          reg_check(A_ACTIVE_ENABLE);
          hold_first = 1'b0;

          wait_apply_taken();
          reg_check(A_ACTIVE_ENABLE);
          reg_check(slice_addr(CASCADES - 1 - round, W_ACTIVE + W_SCALE_X));
          reg_check(slice_addr(round + 1, W_ACTIVE + W_CONTROL));
        end
        stop_stream = 1'b1;
      end
    join
    wait_idle(20000);
    note($sformatf("%0d applies taken", sb.applies_taken));
    if (sb.applies_taken != 6)
      error($sformatf("%0d applies taken, expected 6", sb.applies_taken));
  endtask

  // Register access of the runs below. One process serves every request, which keeps the
  // simulator from building the bus access into each caller. An open write tells the scoreboard
  // that it is on its way until its answer is back.
  typedef enum int {ACCESS_WRITE, ACCESS_OPEN_WRITE, ACCESS_CHECK} access_t;

  access_t     access_kind = ACCESS_WRITE;
  logic [11:0] access_addr = '0;
  logic [31:0] access_data = '0;
  bit          access_busy = 1'b0;

  initial forever begin
    ahb_status_t status;
    wait (access_busy);
    case (access_kind)
      ACCESS_WRITE: reg_write(access_addr, access_data);
      ACCESS_CHECK: reg_check(access_addr);
      default: begin
        sb.write_begin(access_addr, access_data);
        ahb.write(access_addr, access_data, status);
        if (status != AHB_OKAY)
          error($sformatf("write %h to %h answered %s", access_data, access_addr, status.name()));
        else
          sb.write_model(access_addr, access_data);
        sb.write_end();
      end
    endcase
    access_busy = 1'b0;
  end

  task automatic access(access_t kind, logic [11:0] addr, logic [31:0] data);
    access_kind = kind;
    access_addr = addr;
    access_data = data;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  // Register writes that meet a load

  localparam int PROBE_BEATS    = 16;
  localparam int OVERLAP_RANDOM = 24;

  // The probe batch must tell every byte mix apart from both whole values, or a torn load could
  // pass unseen. The loops run over queues, which the simulator does not unroll.
  function automatic void check_probe_power(int slice, int word, logic [23:0] first, logic [23:0] second,
                                            logic [575:0] probes[$]);
    logic [23:0] mixes[$];
    logic [23:0] values[$];
    bit          pass[$];
    bit          same [2];
    box_t        box;

    byte_mixes(first, second, mixes);
    foreach (mixes[m]) begin
      if (mixes[m] == first || mixes[m] == second)
        continue;
      values = '{mixes[m], first, second};
      same   = '{1'b1, 1'b1};
      for (int lane = 0; lane < 2 * probes.size(); lane++) begin
        box  = form_box(probes[lane / 2], lane % 2);
        pass = {};
        foreach (values[i])
          pass.push_back(passes(box, probe_set(word, values[i])));
        same[0] &= pass[0] == pass[1];
        same[1] &= pass[0] == pass[2];
      end
      if (same[0] || same[1])
        error($sformatf("probes of slice %0d word %0d cannot tell %h from %h and %h", slice, word,
                        mixes[m], first, second));
    end
  endfunction

  // The given beats back to back as one batch, the last with w_last. Called at a falling edge;
  // returns the edge at which the first beat was taken.
  task automatic offer_beats(logic [575:0] probes[$], output longint first_edge);
    longint taken;
    int     index;

    index = 0;
    first_edge = -1;
    while (index < probes.size()) begin
      w_pos    = probes[index];
      w_tri_en = 2'b11;
      w_last   = index == probes.size() - 1;
      w_valid  = 1'b1;
      taken    = sb.beats_taken;
      @(negedge geo_clk);
      if (sb.beats_taken != taken) begin
        if (index == 0)
          first_edge = sb.last_beat_cycle;
        index++;
      end
    end
    w_valid = 1'b0;
    w_last  = 1'b0;
  endtask

  // An apply taken by a batch of one beat
  task automatic apply_one_beat(int slice, int word);
    logic [575:0] single[$];
    longint       first_edge;

    access(ACCESS_WRITE, A_APPLY, 32'h1);
    single = '{576'b0};
    @(negedge geo_clk);
    offer_beats(single, first_edge);
    wait_idle(4000);
    access(ACCESS_CHECK, slice_addr(slice, W_ACTIVE + word), 0);
  endtask

  // One write of second over first in the given word, with an apply pending and the first beat of
  // the probe batch offered delay falling edges after the write's address phase. The result is
  // 0 when the load took the old value, 1 when it took the new one while the write was still open,
  // and 2 when the write had been answered before the load.
  task automatic overlap_trial(int slice, int word, logic [23:0] first, logic [23:0] second, int delay,
                               output int outcome, output int edges);
    slice_set_t   set;
    logic [575:0] probes[$];
    logic [7:0]   enable;
    int           number;
    longint       start;
    longint       address_edge;
    longint       first_edge;

    // The old value applied
    set = probe_set(word, first);
    for (int other = 0; other < SET_WORDS; other++)
      if (sb.programmed[slice][other] !== set[other])
        access(ACCESS_WRITE, slice_addr(slice, other), slice_word_read(set, other));
    enable = 8'(1 << slice);
    if (set[W_CONTROL][0])
      enable[slice - 1] = 1'b1;
    access(ACCESS_WRITE, A_ENABLE, {24'b0, enable});
    apply_one_beat(slice, word);

    // Apply pending, no beat offered
    access(ACCESS_WRITE, A_APPLY, 32'h1);
    access(ACCESS_CHECK, A_APPLY, 0);

    probe_beats(word, first, second, PROBE_BEATS, probes);
    check_probe_power(slice, word, first, second, probes);
    number = int'(sb.batches_closed);
    start  = ahb.cycle;
    fork
      access(ACCESS_OPEN_WRITE, slice_addr(slice, word), 32'(second));
      begin
        wait (ahb.busy && ahb.address_cycle >= start);
        address_edge = sb.cycle;
        repeat (delay + 1) @(negedge geo_clk);
        offer_beats(probes, first_edge);
      end
    join
    wait_idle(4000);
    edges = int'(first_edge - address_edge);

    outcome = 2;
    if (sb.split_batch != null)
      if (sb.split_batch.number == number) begin
        outcome = sb.split_batch.set_taken;
        if (outcome < 0)
          error($sformatf("probe batch %0d never told the old value of slice %0d word %0d from the new one",
                          number, slice, word));
      end
    access(ACCESS_CHECK, A_APPLY, 0);
    access(ACCESS_CHECK, slice_addr(slice, word), 0);
    access(ACCESS_CHECK, slice_addr(slice, W_ACTIVE + word), 0);

    // A write that missed the load lands in the next apply
    if (outcome == 0)
      apply_one_beat(slice, word);
  endtask

  task automatic test_apply_write_overlap();
    int          outcome;
    int          edges;
    int          flip;
    int          word;
    int          slice;
    int          met;
    int          delay;
    logic [23:0] first;
    logic [23:0] second;
    string       sweep;
    string       scatter;

    // XLO of slice 3 from 0x102030 to 0x405060 at every delay up to 32, then random words and
    // slices around the delay at which the load moves past the write
    flip    = -1;
    sweep   = "";
    scatter = "";
    met     = 0;
    for (int trial = 0; trial < 33 + OVERLAP_RANDOM; trial++) begin
      if (trial < 33) begin
        slice  = 3;
        word   = W_XLO;
        first  = 24'h102030;
        second = 24'h405060;
        delay  = trial;
      end else begin
        if (trial == 33) begin
          note($sformatf("slice 3 XLO, load at edges after the write's address phase:%s", sweep));
          if (flip <= 0) begin
            error("the sweep did not see the load move from before the write to after it");
            flip = 16;
          end
        end
        word  = int'($urandom_range(W_SCALE_Y));
        slice = (word >= W_FINER && word < W_ORIGIN_X) ? int'($urandom_range(CASCADES - 1, 1))
                                                        : int'($urandom_range(CASCADES - 1));
        probe_values(word, first, second);
        delay = (flip < 2) ? trial % 5 : flip - 2 + trial % 5;
      end

      overlap_trial(slice, word, first, second, delay, outcome, edges);

      if (trial < 33) begin
        sweep = {sweep, $sformatf(" %0d:%s", edges, (outcome == 0) ? "old" : (outcome == 1) ? "new" : "done")};
        if (outcome == 0)
          flip = -1;
        else if (flip < 0)
          flip = delay;
      end else begin
        scatter = {scatter, $sformatf(" %0d/%0d:%0d:%s", slice, word, edges,
                                      (outcome == 0) ? "old" : (outcome == 1) ? "new" : "done")};
        if (outcome < 2)
          met++;
      end
    end
    note($sformatf("slice/word, load at edges after the address phase:%s", scatter));
    note($sformatf("loads that met an open write: %0d took the old value, %0d the new one; %0d of %0d random words met one",
                   sb.splits_before, sb.splits_after, met, OVERLAP_RANDOM));
  endtask

  // Extreme bounds, origins and scales
  task automatic special_sets(output slice_set_t sets [CASCADES]);
    for (int c = 0; c < CASCADES; c++)
      sets[c] = open_set();
    sets[1][W_XLO] = 24'h800001;
    sets[1][W_XHI] = 24'h7ffffe;
    sets[1][W_YLO] = 24'h800001;
    sets[1][W_YHI] = 24'h7ffffe;
    sets[1][W_ZLO] = 24'h800001;
    sets[1][W_ZHI] = 24'h7ffffe;
    sets[2] = nested_set(5, 1'b0);
    sets[2][W_ZHI] = 24'h7ffffe;
    for (int word = 0; word < 6; word++)
      sets[2][W_FINER + word] = sets[1][word];
    sets[2][W_CONTROL] = 24'h1;
    sets[3][W_XLO] = CODE_MAX;
    sets[4][W_XHI] = CODE_MIN;
    sets[5] = nested_set(7, 1'b0);
    sets[5] = with_region(sets[5], W_FINER, 0.25);
    sets[5][W_CONTROL] = 24'h1;
    sets[6][W_ORIGIN_X] = CODE_MIN;
    sets[6][W_SCALE_X]  = 24'hffffff;
    sets[6][W_SCALE_Y]  = 24'h000000;
    sets[7][W_ORIGIN_X] = CODE_MAX;
    sets[7][W_ORIGIN_Y] = CODE_MIN;
    sets[7][W_SCALE_X]  = 24'hffffff;
    sets[7][W_SCALE_Y]  = 24'hffffff;
  endtask

  // Sets for casters beyond the range
  task automatic beyond_sets(output slice_set_t sets [CASCADES]);
    for (int c = 0; c < CASCADES; c++)
      sets[c] = nested_set(c, 1'b0);
    for (int axis = 0; axis < 3; axis++) begin
      sets[7][W_XLO + 2 * axis] = CODE_MIN;
      sets[7][W_XHI + 2 * axis] = CODE_MAX;
    end
    sets[6][W_ZLO] = 24'h800001;
    sets[5][W_XLO] = CODE_MIN;
    sets[5][W_XHI] = CODE_MAX;
    sets[4][W_YLO] = CODE_MIN;
    sets[4][W_YHI] = CODE_MAX;
    sets[4][W_ZHI] = CODE_MAX;
    sets[3][W_XHI] = 24'h7ffffe;
    sets[3][W_XLO] = 24'h800001;
    for (int c = 0; c < CASCADES; c++) begin
      sets[c][W_SCALE_X] = 24'h004000;
      sets[c][W_SCALE_Y] = 24'h004000;
    end
  endtask

  // Open cascades that end at x = 1, so SCENE_OUTSIDE misses them and SCENE_DENSE hits them all
  task automatic below_one_sets(output slice_set_t sets [CASCADES]);
    for (int c = 0; c < CASCADES; c++) begin
      sets[c] = open_set();
      sets[c][W_XHI] = code(1.0) - 24'd1;
    end
  endtask

  task automatic test_special_values();
    slice_set_t sets [CASCADES];
    int         lengths[$];
    longint     counted [CASCADES];

    // Special coordinates and single lanes
    special_sets(sets);
    program_sets(sets, 8'hff);
    request_apply();
    single_percent = 20;
    lane_one_only  = 1'b1;
    lengths = '{64, 40, 1};
    run_batches(lengths, SCENE_SPECIAL, 10000);
    single_percent = 0;
    lane_one_only  = 1'b0;

    // Casters beyond each side of the range
    beyond_sets(sets);
    program_sets(sets, 8'hff);
    request_apply();
    lengths = '{48};
    run_batches(lengths, SCENE_BEYOND, 10000);

    // No survivors at all, then no cascade enabled
    program_nested(8'hff);
    request_apply();
    lengths = '{40, 1};
    run_batches(lengths, SCENE_OUTSIDE, 10000);
    program_nested(8'h00);
    request_apply();
    lengths = '{30, 1};
    run_batches(lengths, SCENE_CASCADES, 10000);

    // Boxes ending on region bounds
    program_nested(8'hff);
    request_apply();
    lengths = '{256};
    run_batches(lengths, SCENE_EDGES, 10000);

    // Survivors only in the first cascade, the rest excluded
    program_nested(8'hff);
    request_apply();
    lengths = '{70, 2};
    run_batches(lengths, SCENE_FINEST, 10000);

    // Survivors in cascade 0 of 0 and 1
    program_nested(8'h03);
    request_apply();
    lengths = '{20};
    run_batches(lengths, SCENE_FINEST, 10000);

    // Empty last words
    program_nested(8'hff);
    request_apply();
    outside_from = 40;
    lengths = '{200, 130};
    run_batches(lengths, SCENE_CASCADES, 10000);
    outside_from = -1;

    // Finer cascade disabled: boxes wholly inside its region still pass
    for (int round = 0; round < 2; round++) begin
      program_nested(round == 0 ? 8'haa : 8'h55);
      request_apply();
      counted = sb.cascade_survivors;
      lengths = '{40};
      run_batches(lengths, SCENE_FINEST, 10000);
      for (int c = 1; c < CASCADES; c++)
        if (c % 2 == 1 - round && c < 4 && sb.cascade_survivors[c] == counted[c])
          error($sformatf("no survivor in cascade %0d with its finer cascade disabled", c));
    end

    // First survivor of every cascade in word 128, after beat 4,096
    below_one_sets(sets);
    program_sets(sets, 8'hff);
    request_apply();
    outside_until = 4096;
    outside_from  = 4160;
    lengths = '{4200};
    run_batches(lengths, SCENE_DENSE, 10000);
    outside_until = 0;
    outside_from  = -1;
    note($sformatf("%0d lanes with a NaN coordinate", sb.kept_lanes));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    int          base;
    int          lengths[$];

    // Reset values
    for (int word = 0; word < 64; word++)
      reg_check(12'(4 * word));
    for (int c = 0; c < CASCADES; c++)
      for (int word = 0; word < 64; word++)
        reg_check(slice_addr(c, word));

    // Write every word, read all back
    for (int c = 0; c < CASCADES; c++)
      for (int word = 0; word < 64; word++) begin
        pattern = $urandom;
        if (word % 3 == 0)
          pattern[23] = 1'b1;
        reg_write(slice_addr(c, word), pattern);
      end
    reg_write(A_ENABLE, $urandom | 32'hffff_ff00);
    for (int word = 0; word < 8; word++)
      if (word != 1 && word != 2)
        reg_write(12'(4 * word), $urandom);
    for (int c = 0; c < CASCADES; c++)
      for (int word = 0; word < 64; word++)
        reg_check(slice_addr(c, word));
    for (int word = 0; word < 8; word++)
      reg_check(12'(4 * word));

    // Sign extension at the edges of the coordinate field
    reg_write(slice_addr(3, W_XLO), 32'h0080_0000);
    reg_write(slice_addr(3, W_XHI), 32'hff7f_ffff);
    reg_write(slice_addr(3, W_ORIGIN_Y), 32'hffff_ffff);
    reg_write(slice_addr(3, W_SCALE_Y), 32'hffff_ffff);
    reg_write(slice_addr(3, W_CONTROL), 32'hffff_ffff);
    for (int word = 0; word < SET_WORDS; word++)
      reg_check(slice_addr(3, word));

    // Error responses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_status(A_ENABLE, 1'b1, 3'(size), AHB_ERROR);
        expect_status(slice_addr(2, W_XLO), 1'b0, 3'(size), AHB_ERROR);
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_status(A_ENABLE + 12'(offset), 1'b1, 3'b010, AHB_ERROR);
      expect_status(slice_addr(5, W_YHI) + 12'(offset), 1'b0, 3'b010, AHB_ERROR);
    end
    for (int word = 8; word < 64; word++) begin
      expect_status(12'(4 * word), 1'b0, 3'b010, AHB_ERROR);
      expect_status(12'(4 * word), 1'b1, 3'b010, AHB_ERROR);
    end
    for (int addr = 'h900; addr < 'h1000; addr += 'hf4) begin
      expect_status(12'(addr), 1'b0, 3'b010, AHB_ERROR);
      expect_status(12'(addr), 1'b1, 3'b010, AHB_ERROR);
    end
    expect_status(12'hffc, 1'b1, 3'b010, AHB_ERROR);
    reg_check(A_ENABLE);
    for (int c = 0; c < CASCADES; c++)
      reg_check(slice_addr(c, W_XLO));

    // IDLE, BUSY and back-to-back transfers
    base = int'(slice_addr(6, W_XLO));
    ahb.add(2'b00, 1'b0, 12'(base), 3'b010, 0);
    ahb.add(2'b10, 1'b1, 12'(base), 3'b010, 32'h0012_3456);
    ahb.add(2'b01, 1'b1, 12'(base + 4), 3'b010, 0);
    ahb.add(2'b11, 1'b1, 12'(base + 4), 3'b010, 32'h00ab_cdef);
    ahb.add(2'b10, 1'b0, 12'(base + 8), 3'b010, 0);
    ahb.add(2'b10, 1'b0, 12'(base), 3'b010, 0);
    ahb.add(2'b10, 1'b0, 12'(base + 4), 3'b010, 0);
    ahb.add(2'b10, 1'b1, 12'h0fc, 3'b010, 32'h1);
    ahb.add(2'b10, 1'b0, A_ID, 3'b010, 0);
    ahb.add(2'b01, 1'b0, A_ID + 12'h4, 3'b010, 0);
    ahb.add(2'b00, 1'b1, A_ID, 3'b010, 0);
    ahb.run();
    for (int i = 0; i < 11; i++)
      if (ahb.responses[i].status != ((i == 7) ? AHB_ERROR : AHB_OKAY))
        error($sformatf("pipelined transfer %0d answered %s", i, ahb.responses[i].status.name()));
    for (int i = 0; i < 11; i++)
      if ((i == 0 || i == 2 || i == 9 || i == 10) && ahb.responses[i].waits != 0)
        error($sformatf("IDLE or BUSY transfer %0d took %0d wait states", i, ahb.responses[i].waits));
    if (ahb.responses[5].rdata !== 32'h0012_3456 || ahb.responses[6].rdata !== 32'hffab_cdef)
      error($sformatf("read after write back to back gives %h %h", ahb.responses[5].rdata, ahb.responses[6].rdata));
    if (ahb.responses[8].rdata !== ID_VALUE)
      error($sformatf("ID after an ERROR reads %h", ahb.responses[8].rdata));
    sb.write_model(12'(base), 32'h0012_3456);
    sb.write_model(12'(base + 4), 32'h00ab_cdef);
    reg_check(12'(base + 8));

    // Random idle cycles between transfers
    for (int i = 0; i < 40; i++) begin
      int word;
      int slice;
      word    = int'($urandom_range(SET_WORDS - 1));
      slice   = int'($urandom_range(CASCADES - 1));
      pattern = $urandom;
      repeat ($urandom_range(3)) ahb.add(2'b00, 1'b0, 12'h0, 3'b010, 0);
      ahb.add(2'b10, 1'b1, slice_addr(slice, word), 3'b010, pattern);
      ahb.add(2'b10, 1'b0, slice_addr(slice, word), 3'b010, 0);
      ahb.run();
      sb.write_model(slice_addr(slice, word), pattern);
      data = ahb.responses[ahb.responses.size() - 1].rdata;
      if (data !== slice_word_read(sb.programmed[slice], word))
        error($sformatf("slice %0d word %0d reads %h after writing %h", slice, word, data, pattern));
    end

    // Slice writes and reads right behind top writes of other data
    for (int c = 0; c < CASCADES; c++) begin
      pattern = 32'h0012_3400 | 32'(c);
      ahb.add(2'b10, 1'b1, A_ENABLE, 3'b010, 32'h0000_00a5 ^ 32'(c));
      ahb.add(2'b10, 1'b1, slice_addr(c, W_ORIGIN_X), 3'b010, pattern);
      ahb.add(2'b10, 1'b1, A_ENABLE, 3'b010, 32'h0000_005a ^ 32'(c));
      ahb.add(2'b10, 1'b0, slice_addr(c, W_ORIGIN_X), 3'b010, 0);
      ahb.run();
      for (int i = 0; i < 4; i++)
        if (ahb.responses[i].status != AHB_OKAY)
          error($sformatf("transfer %0d of a top and slice write pair answered %s", i,
                          ahb.responses[i].status.name()));
      if (ahb.responses[3].rdata !== pattern)
        error($sformatf("slice %0d ORIGIN_X reads %h after a top write, written %h", c,
                        ahb.responses[3].rdata, pattern));
      sb.write_model(A_ENABLE, 32'h0000_005a ^ 32'(c));
      sb.write_model(slice_addr(c, W_ORIGIN_X), pattern);
      reg_write(A_ENABLE, 32'h0000_00c3);
      reg_write(slice_addr(c, W_SCALE_Y), 32'h0000_0100 + 32'(c));
      reg_check(slice_addr(c, W_SCALE_Y));
      reg_check(A_ENABLE);
    end

    // Apply with no traffic: pending until a first beat, then the active sets follow
    program_nested(8'h5b);
    reg_write(A_APPLY, 32'h0);
    reg_check(A_APPLY);
    reg_write(A_APPLY, 32'h1);
    reg_check(A_APPLY);
    reg_check(A_ACTIVE_ENABLE);
    reg_check(slice_addr(4, W_ACTIVE + W_XLO));
    lengths = '{1};
    run_batches(lengths, SCENE_CASCADES, 5000);
    reg_check(A_APPLY);
    reg_check(A_ACTIVE_ENABLE);
    for (int c = 0; c < CASCADES; c++)
      for (int word = 0; word < SET_WORDS; word++)
        reg_check(slice_addr(c, W_ACTIVE + word));
    lengths = '{3, 1, 40};
    run_batches(lengths, SCENE_CASCADES, 5000);
    for (int word = 3; word < 8; word++)
      reg_check(12'(4 * word));
    reg_check(slice_addr(0, W_STATUS));
  endtask

  // Bridge transfer cut by a reset at every cycle of its length, to a top and to a slice register
  task automatic sweep_bridge();
    logic [31:0] data;
    logic [31:0] start;
    logic [11:0] target;
    ahb_status_t status;
    longint      asserted;
    int          length;
    int          points;
    int          geo_outcomes [3] = '{0, 0, 0};
    int          fab_outcomes [3] = '{0, 0, 0};

    // Length of a slice read in fab_clk cycles
    reg_write(slice_addr(0, W_XLO), 32'h0012_3456);
    ahb.read(slice_addr(0, W_XLO), data, status);
    length = int'(ahb.responses[0].end_cycle - ahb.address_cycle);
    note($sformatf("a slice register read takes %0d fab_clk cycles", length));
    points = (length + 2) * FAB_HALF_PS * 2 / (geo_high_ps + geo_low_ps) + 1;

    for (int kind = 0; kind < 4; kind++) begin
      target = (kind < 2) ? slice_addr(CASCADES - 1, W_ZHI) : A_ENABLE;

      // geo_clk reset at each geo_clk cycle
      for (int point = 0; point < points; point++) begin
        reg_write(target, 32'ha5);
        fork
          begin
            if (kind % 2 == 1)
              ahb.write(target, 32'h5a, status);
            else
              ahb.read(target, data, status);
          end
          begin
            start = 32'(ahb.cycle);
            wait (ahb.busy && ahb.address_cycle >= longint'(start));
            repeat (point) @(negedge geo_clk);
            asserted = ahb.cycle;
            geo_reset(GEO_RESET_CYCLES);
          end
        join
        geo_outcomes[int'(status)]++;
        if (status == AHB_OKAY && ahb.responses[0].end_cycle > asserted + 4)
          error($sformatf("transfer pending at a geo_clk reset answered OKAY %0d fab_clk cycles later",
                          ahb.responses[0].end_cycle - asserted));
        if (status == AHB_OKAY && kind % 2 == 0 && data !== 32'ha5)
          error($sformatf("read of %h cut by a geo_clk reset returned %h", target, data));
        if (status == AHB_ABANDONED)
          error("transfer abandoned without a fab_clk reset");

        // A transfer in the first fab_clk cycle after the reset may still see it
        @(negedge geo_clk);
        ahb.read(A_ID, data, status);
        if (status == AHB_OKAY && data !== ID_VALUE)
          error($sformatf("first read after a geo_clk reset gives %h", data));
        repeat (5) @(negedge fab_clk);
        reg_check(target);
        reg_check(A_ID);
        reg_check(A_STATUS);
      end

      // fab_clk reset at each fab_clk cycle; the next transfer gets its own data
      for (int point = 0; point <= length + 1; point++) begin
        reg_write(target, 32'h3c);
        reg_write(slice_addr(0, W_XLO), 32'h0012_3456);
        fork
          begin
            if (kind % 2 == 1)
              ahb.write(target, 32'h69, status);
            else
              ahb.read(target, data, status);
          end
          begin
            start = 32'(ahb.cycle);
            wait (ahb.busy && ahb.address_cycle >= longint'(start));
            repeat (point) @(negedge fab_clk);
            fab_reset(FAB_RESET_CYCLES);
          end
        join
        fab_outcomes[int'(status)]++;
        if (status == AHB_OKAY && kind % 2 == 0 && data !== 32'h3c)
          error($sformatf("read of %h cut by a fab_clk reset returned %h", target, data));
        if (status == AHB_ERROR)
          error("transfer cut by a fab_clk reset answered ERROR");

        ahb.read(slice_addr(0, W_XLO), data, status);
        if (status != AHB_OKAY || data !== 32'h0012_3456)
          error($sformatf("first read after a fab_clk reset answered %s with %h", status.name(), data));
        ahb.read(target, data, status);
        if (status != AHB_OKAY || !(data === 32'h3c || (kind % 2 == 1 && data === 32'h69)))
          error($sformatf("%h after an abandoned transfer answered %s with %h", target, status.name(), data));
        else
          sb.write_model(target, data);
      end
    end

    note($sformatf("geo_clk reset at %0d points: %0d transfers OKAY, %0d ERROR", 4 * points,
                   geo_outcomes[AHB_OKAY], geo_outcomes[AHB_ERROR]));
    note($sformatf("fab_clk reset at %0d points: %0d transfers OKAY, %0d abandoned", 4 * (length + 2),
                   fab_outcomes[AHB_OKAY], fab_outcomes[AHB_ABANDONED]));
  endtask

  // geo_clk reset cut into the west handshake

  localparam int CUT_BEAT  = 0;
  localparam int CUT_GAP   = 1;
  localparam int CUT_STALL = 2;
  localparam int CUT_RISE  = 3;

  // Open sets in cascades 0 and 7, applied with the next first beat
  task automatic program_cut_sets();
    slice_set_t set;
    set = open_set();
    for (int c = 0; c < CASCADES; c += CASCADES - 1)
      for (int word = 0; word < SET_WORDS; word++)
        if (sb.programmed[c][word] !== set[word])
          access(ACCESS_WRITE, slice_addr(c, word), slice_word_read(set, word));
    access(ACCESS_WRITE, A_ENABLE, 32'h81);
    access(ACCESS_WRITE, A_APPLY, 32'h1);
  endtask

  // Waits between edges until the next rising edge meets the given case. CUT_BEAT counts the beats
  // offered at a batch position with w_ready high, and CUT_RISE finds the first edge with w_ready
  // high after one with it low.
  task automatic wait_for_cut(int kind, int position, int occurrence, string situation);
    bit hit;
    bit ready_before;
    int found;

    found        = 0;
    ready_before = w_ready === 1'b1;
    for (int waited = 0; waited < 20000; waited++) begin
      @(negedge geo_clk);
      #((geo_low_ps / 4) * 1ps);
      case (kind)
        CUT_BEAT:  hit = w_valid === 1'b1 && w_ready === 1'b1 && (sb.batch_open ? sb.beat_count : 0) == position;
        CUT_GAP:   hit = w_valid === 1'b0 && w_ready === 1'b1 && !sb.batch_open;
        CUT_STALL: hit = w_valid === 1'b1 && w_ready === 1'b0 && sb.banks_held() && sb.cycle - sb.stall_since > 40;
        default:   hit = w_valid === 1'b1 && w_ready === 1'b1 && !ready_before;
      endcase
      ready_before = w_ready === 1'b1;
      if (hit)
        found++;
      if (found == occurrence)
        return;
    end
    error($sformatf("no edge with %s within 20000 cycles", situation));
  endtask

  // geo_rst_n low from now, between edges, for the given number of rising edges
  task automatic geo_reset_here(int cycles);
    geo_rst_n = 1'b0;
    repeat (cycles) @(posedge geo_clk);
    @(negedge geo_clk);
    geo_rst_n = 1'b1;
  endtask

  // One stream of batches with the reset asserted so that its first low edge meets the case
  task automatic cut_trial(string situation, int kind, int position, int occurrence, scene_t scene, int length);
    int     lengths[$];
    int     cuts;
    longint taken;

    program_cut_sets();
    for (int i = 0; i < 60; i++)
      lengths.push_back(length);
    stop_stream = 1'b0;
    fork
      stream(lengths, scene);
      begin
        if (kind == CUT_GAP) begin
          repeat (3 * length) @(negedge geo_clk);
          hold_first = 1'b1;
        end
        // w_ready rises when credit comes back after a stall
        rx.withhold = kind == CUT_STALL || kind == CUT_RISE;
        for (int step = (kind == CUT_RISE) ? 0 : 1; step < 2; step++) begin
          wait_for_cut((step == 0) ? CUT_STALL : kind, position, occurrence, situation);
          rx.withhold = 1'b0;
        end

        cuts = sb.cuts;
        fork
          geo_reset_here(GEO_RESET_CYCLES);
          begin
            @(posedge geo_clk);
            hold_first  = 1'b0;
            rx.withhold = 1'b0;
          end
        join
        if (sb.cuts != cuts + 1)
          error($sformatf("reset at %s not seen in mid-traffic", situation));
        else if (sb.cut_after_beat != (kind == CUT_BEAT || kind == CUT_RISE) || !sb.cut_offered)
          error($sformatf("reset at %s: beat taken at the first low edge %b, beat offered at the second %b",
                          situation, sb.cut_after_beat, sb.cut_offered));

        // Traffic goes on from the first edge at which w_ready is high again
        taken = sb.beats_taken;
        repeat (40) @(negedge geo_clk);
        if (sb.beats_taken == taken)
          error($sformatf("no beat taken after the reset at %s", situation));
        stop_stream = 1'b1;
      end
    join
    stop_stream = 1'b0;
    wait_idle(20000);
  endtask

  task automatic test_reset_edge_beat();
    string  situations [9];
    int     kinds [9];
    int     positions [9];
    int     occurrences [9];
    int     cuts;
    bit     dense;

    situations  = '{"the first beat after an apply", "beat 1", "beat 7", "beat 14", "the closing beat",
                    "the third batch's first beat", "a gap before a first beat", "a stall on both banks",
                    "the edge at which w_ready rises"};
    kinds       = '{CUT_BEAT, CUT_BEAT, CUT_BEAT, CUT_BEAT, CUT_BEAT, CUT_BEAT, CUT_GAP, CUT_STALL, CUT_RISE};
    positions   = '{0, 1, 7, 14, 15, 0, 0, 0, 0};
    occurrences = '{1, 1, 1, 1, 1, 3, 1, 1, 1};

    // Batches of 16 beats from the cascade scene, or of 48 dense beats where the banks must fill
    cuts = sb.cuts;
    sb.check_west_reset = 1'b1;
    foreach (kinds[i]) begin
      dense = kinds[i] == CUT_STALL || kinds[i] == CUT_RISE;
      cut_trial(situations[i], kinds[i], positions[i], occurrences[i], dense ? SCENE_DENSE : SCENE_CASCADES,
                dense ? 48 : 16);
    end
    sb.check_west_reset = 1'b0;
    note($sformatf("%0d resets in mid-traffic, 7 of them at the edge of a taken beat with the next one offered",
                   sb.cuts - cuts));
  endtask

  // geo_clk reset at each of 24 points from the closing beat of a batch on, through its
  // replay, with survivors in cascade 0 alone
  task automatic sweep_replay();
    slice_set_t set;
    int         lengths[$];

    set = open_set();
    for (int point = 0; point < 24; point++) begin
      for (int word = 0; word < SET_WORDS; word++)
        if (sb.programmed[0][word] !== set[word])
          reg_write(slice_addr(0, word), slice_word_read(set, word));
      reg_write(A_ENABLE, 32'h1);
      request_apply();
      lengths = '{24};
      stream(lengths, SCENE_DENSE);
      repeat (2 * point) @(negedge geo_clk);
      geo_reset(GEO_RESET_CYCLES);
      repeat (3) @(negedge geo_clk);
      repeat (5) @(negedge fab_clk);
    end
    wait_idle(2000);
    reg_check(A_STATUS);
  endtask

  task automatic test_resets();
    int          lengths[$];
    bit          done;
    logic [31:0] data;
    ahb_status_t status;

    // Credits offered during the reset and at the first high edge must be lost
    rx.early_credits = 1'b1;

    // geo_clk reset alone in mid-traffic
    program_nested(8'hff);
    request_apply();
    for (int i = 0; i < 12; i++)
      lengths.push_back(150 + int'($urandom_range(150)));
    done = 1'b0;
    fork
      begin
        stream(lengths, SCENE_CASCADES);
        done = 1'b1;
      end
      begin
        repeat (700) @(negedge geo_clk);
        fork
          geo_reset(GEO_RESET_CYCLES);
          begin
            // A transfer that starts while the geo_clk side is in reset gets ERROR
            repeat (12) @(negedge geo_clk);
            ahb.read(A_ID, data, status);
            if (status != AHB_ERROR)
              error($sformatf("read during geo_rst_n answered %s", status.name()));
          end
        join
        ahb.read(A_ID, data, status);
        if (status == AHB_OKAY && data !== ID_VALUE)
          error($sformatf("first read after geo_rst_n gives %h", data));
        repeat (5) @(negedge fab_clk);

        // Registers are back at reset: program again while beats flow
        program_nested(8'hff);
        request_apply();

        // fab_clk reset alone: traffic goes on, and the first transfer after it works
        repeat (300) @(negedge geo_clk);
        fab_reset(FAB_RESET_CYCLES);
        ahb.read(A_ENABLE, data, status);
        if (status != AHB_OKAY || data !== 32'hff)
          error($sformatf("first read after fab_rst_n answered %s with %h", status.name(), data));

        // Both together
        repeat (400) @(negedge geo_clk);
        fork
          geo_reset(GEO_RESET_CYCLES);
          begin
            repeat (3) @(negedge geo_clk);
            fab_reset(FAB_RESET_CYCLES);
          end
        join
        ahb.read(A_ID, data, status);
        if (status == AHB_OKAY && data !== ID_VALUE)
          error($sformatf("first read after both resets gives %h", data));
        repeat (6) @(negedge fab_clk);
        reg_check(A_ENABLE);
        program_nested(8'h7e);
        request_apply();
      end
    join
    wait_idle(20000);

    sweep_bridge();
    sweep_replay();
    lengths = '{5, 1};
    run_batches(lengths, SCENE_CASCADES, 5000);
    note($sformatf("%0d credits offered before the second high edge of a geo_clk reset", rx.lost_credits));
    if (rx.lost_credits == 0)
      error("no credit offered during a geo_clk reset");
  endtask

  // Bad input for the west-input assertion: the third beat of a batch offered with no lane
  task automatic test_empty_beat();
    int lengths[$];

    program_nested(8'hff);
    request_apply();
    empty_position = 2;
    lengths = '{4};
    run_batches(lengths, SCENE_CASCADES, 2000);
  endtask

  // End of a run

  task automatic finish_run();
    if (sb.latency_seen)
      $display("FIGURE vis_latency_cycles %0d", sb.max_latency);
    if (!sb.idle())
      error($sformatf("run ends with %0d beats and %0d batches outstanding", sb.beats.size(), sb.batches.size()));
    note($sformatf("%0d beats, %0d batches, %0d survivors sent, %0d geo_clk cycles",
                   sb.beats_taken, sb.batches_closed, sb.survivors_sent, run_cycles));
    if (sb.ready_rise_max > 0)
      note($sformatf("w_ready rose %0d to %0d cycles after the end-of-batch transfer that freed a bank",
                     sb.ready_rise_min, sb.ready_rise_max));
    if (sb.timed_batches > 0) begin
      note($sformatf("replay time of %0d batches within the bound, least slack %0d cycles (batch %0d), %0d batches short of credit not timed",
                     sb.timed_batches, sb.least_slack, sb.least_slack_batch, sb.untimed_batches));
      note($sformatf("%0d replays from a full bank held to their exact cost, %0d hand-overs timed (%0d of them allowed one cycle less)",
                     sb.exact_batches, sb.handovers_timed, sb.uncertain_handovers));
    end else
      note($sformatf("replay time of no batch timed, %0d batches short of credit", sb.untimed_batches));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE test %s seed %0d geo_clk period %0d ps", test, seed, geo_high_ps + geo_low_ps);
    if (self_test() != 0)
      error("reference model self-test failed");
    if (test == "workload")
      cycle_limit = 120000;

    power_up();
    case (test)
      "workload":          test_workload();
      "dense_replay":      test_dense_replay();
      "short_batches":     test_short_batches();
      "credit_starvation": test_credit_starvation();
      "apply_midstream":   test_apply_midstream();
      "apply_write_overlap": test_apply_write_overlap();
      "reset_edge_beat":   test_reset_edge_beat();
      "special_values":    test_special_values();
      "registers":         test_registers();
      "resets":            test_resets();
      "empty_beat":        test_empty_beat();
      default:             error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
