// Scoreboard of the visibility and replay outputs and of w_ready
module scu_tb_scoreboard (
  input logic         geo_clk,
  input logic         geo_rst_n,
  input logic         w_valid,
  input logic         w_ready,
  input logic [1:0]   w_tri_en,
  input logic         w_last,
  input logic [575:0] w_pos,
  input logic [1:0]   e_vis_valid,
  input logic [15:0]  e_vis,
  input logic [13:0]  e_vis_idx,
  input logic [1:0]   e_rep_valid,
  input logic [27:0]  e_rep_idx,
  input logic [5:0]   e_rep_casc,
  input logic         e_rep_eob,
  input logic         credit_short
);
  import scu_ref_model::*;
  import scu_tb_common::*;

  class batch_record;
    int           number;
    logic [7:0]   enable;
    bit [BATCH_TRIS-1:0] survivors [CASCADES];
    bit [7:0]     has_survivors;
    int           beats;
    bit           closed;
    longint       close_cycle;
    int           cascade;
    int           index;
    longint       expected;
    bit           two_sets;
    int           set_taken;
    int           open_slice;
    int           open_word;
    slice_set_t   other_sets [CASCADES];
    bit [BATCH_TRIS-1:0] other_survivors [CASCADES];
    bit [7:0]     other_has_survivors;
    longint       other_expected;
    longint       sent;
    longint       first_sent;
    longint       last_sent;
    int           transfers;
    longint       last_transfer;
    int           last_cascade;
    int           inner_idle;
    int           handover_from[$];
    int           handover_to[$];
    int           handover_idle[$];
  endclass

  typedef struct {
    longint      taken;
    logic [1:0]  valid;
    logic [15:0] vis;
    logic [13:0] idx;
    bit          two_sets;
    logic [15:0] other_vis;
    batch_record batch;
    bit          flagged;
  } beat_record;

  typedef enum int {READY_HIGH, READY_LOW, READY_RISING} ready_rule_t;

  // Register state as software sees it
  slice_set_t  programmed [CASCADES];
  slice_set_t  active [CASCADES];
  logic [7:0]  enable_programmed = '0;
  logic [7:0]  active_enable = '0;
  bit          apply_armed = 0;

  // A write to a slice register on its way over the bridge. A load that meets it takes that
  // register whole, as it was before the write or after it, so the batch that the load starts is
  // judged both ways until an output tells the two apart.
  bit          write_open = 0;
  int          write_slice = 0;
  int          write_word = 0;
  logic [23:0] write_value = '0;
  int          loaded_number = -1;
  batch_record split_batch;
  int          splits_before = 0;
  int          splits_after = 0;

  // Resets that found the scoreboard running: whether a beat was taken at the first low edge, and
  // whether one was offered at the second
  int          cuts = 0;
  bit          cut_after_beat = 0;
  bit          cut_offered = 0;

  // Edges from geo_rst_n's pin to the reset of the front and batch control, and whether a run
  // checks w_ready against them
  localparam int WEST_RESET_EDGES = 1;
  bit          check_west_reset = 0;

  // Traffic state
  longint      cycle = 0;
  int          low_edges = 0;
  int          high_edges = 0;
  bit          reset_seen = 0;
  bit          running = 0;
  bit          batch_open = 0;
  int          beat_count = 0;
  batch_record batches[$];
  beat_record  beats[$];
  ready_rule_t ready_rule = READY_HIGH;
  longint      ready_rise_edge = 0;
  batch_record stall_batch;
  longint      eob_cycle = -10;
  longint      stall_release = -1;
  longint      stall_since = 0;

  // Counts since the last geo_clk reset, as the block's registers hold them
  longint      batches_closed = 0;
  longint      eobs_sent = 0;
  longint      survivors_sent = 0;

  // Counts over the whole run
  longint      beats_taken = 0;
  longint      triangles = 0;
  longint      survivors_expected = 0;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle = -1;
  int          max_latency = 0;
  bit          latency_seen = 0;
  real         min_rep_rate = 0.0;
  int          rep_windows = 0;
  int          stalls_seen = 0;
  int          ready_rise_min = 1000;
  int          ready_rise_max = 0;
  int          applies_taken = 0;
  int          kept_lanes = 0;
  longint      cascade_survivors [CASCADES];

  // Replay time against its bound
  longint      short_cycle = -1;
  int          timed_batches = 0;
  int          untimed_batches = 0;
  int          least_slack = 1 << 30;
  int          least_slack_batch = -1;
  int          exact_batches = 0;
  int          handovers_timed = 0;
  int          uncertain_handovers = 0;
  bit          slack_notes = 0;

  initial begin
    for (int c = 0; c < CASCADES; c++) begin
      programmed[c] = '0;
      active[c]     = '0;
      cascade_survivors[c] = 0;
    end
  end

  // Register model, used by the tests for read-back
  function automatic bit read_model(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care);
    int word;
    int slice;

    value = '0;
    care  = '1;
    word  = int'(addr[7:2]);
    if (addr[1:0] != 2'b00 || addr >= 12'h900)
      return 1'b0;

    if (addr < 12'h100) begin
      case (word)
        0: value = 32'h5343_0008;
        1: value = {24'b0, enable_programmed};
        2: value = {31'b0, apply_armed};
        3: value = {24'b0, active_enable};
        4: begin
          // At rest: both banks free, queue empty, nothing replayed, w_ready high. The caller
          // checks the credits.
          value = 32'h0000_0080;
          care  = ~32'h003f_0000;
        end
        5: value = 32'(batches_closed);
        6: value = 32'(eobs_sent);
        7: value = 32'(survivors_sent);
        default: return 1'b0;
      endcase
      return 1'b1;
    end

    slice = int'(addr[11:8]) - 1;
    if (word < SET_WORDS)
      value = slice_word_read(programmed[slice], word);
    else if (word >= W_ACTIVE && word < W_ACTIVE + SET_WORDS) begin
      value = slice_word_read(active[slice], word - W_ACTIVE);
      // The simulator reads the members even when the handle test fails, so the test stands alone.
      if (split_batch != null)
        if (split_batch.set_taken < 0 && split_batch.number == loaded_number &&
            split_batch.open_slice == slice && split_batch.open_word == word - W_ACTIVE)
          care = '0;
    end else if (word == W_STATUS)
      care = ~32'h0000_0006;
    return 1'b1;
  endfunction

  function automatic void write_begin(logic [11:0] addr, logic [31:0] data);
    write_slice = int'(addr[11:8]) - 1;
    write_word  = int'(addr[7:2]);
    write_open  = addr >= 12'h100 && write_slice < CASCADES && write_word < SET_WORDS;
    if (write_open)
      write_value = slice_word_hold(write_word, data);
  endfunction

  function automatic void write_end();
    write_open = 1'b0;
  endfunction

  // A write that was answered OKAY
  function automatic void write_model(logic [11:0] addr, logic [31:0] data);
    int word;
    int slice;

    word = int'(addr[7:2]);
    if (addr < 12'h100) begin
      if (word == 1)
        enable_programmed = data[7:0];
      if (word == 2 && data[0])
        apply_armed = 1'b1;
      return;
    end
    slice = int'(addr[11:8]) - 1;
    if (slice < CASCADES && word < SET_WORDS)
      programmed[slice][word] = slice_word_hold(word, data);
  endfunction

  function automatic bit banks_held();
    return ready_rule == READY_LOW;
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && batches.size() == 0 && !batch_open;
  endfunction

  // Next survivor still to be sent in a batch
  function automatic bit next_survivor(batch_record batch, output int cascade, output int index);
    while (batch.cascade < CASCADES) begin
      if (batch.enable[batch.cascade] && batch.has_survivors[batch.cascade]) begin
        while (batch.index < 2 * batch.beats) begin
          if (batch.survivors[batch.cascade][batch.index]) begin
            cascade = batch.cascade;
            index   = batch.index;
            return 1'b1;
          end
          batch.index++;
        end
      end
      batch.cascade++;
      batch.index = 0;
    end
    cascade = -1;
    index   = -1;
    return 1'b0;
  endfunction

  function automatic void clear_traffic();
    batches    = {};
    beats      = {};
    batch_open = 1'b0;
    beat_count = 0;
    ready_rule = READY_HIGH;
    stall_batch = null;
    stall_release = -1;
  endfunction

  function automatic void clear_registers();
    for (int c = 0; c < CASCADES; c++) begin
      programmed[c] = '0;
      active[c]     = '0;
    end
    enable_programmed = '0;
    active_enable     = '0;
    apply_armed       = 1'b0;
    batches_closed    = 0;
    eobs_sent         = 0;
    survivors_sent    = 0;
    loaded_number     = -1;
    split_batch       = null;
  endfunction

  // The end-of-batch transfer seen at edge s left the block's register at s - 1, so w_ready
  // rises at edge s + 1 and is first sampled high at s + 2.
  function automatic void release_ready(longint eob_edge);
    ready_rule      = READY_RISING;
    ready_rise_edge = eob_edge + 2;
    stall_release   = eob_edge;
  endfunction

  // w_ready against the bank use
  function automatic void check_ready();
    if (ready_rule == READY_RISING && cycle >= ready_rise_edge)
      ready_rule = READY_HIGH;
    if ($isunknown(w_ready))
      error("w_ready is unknown");
    else if (ready_rule == READY_HIGH && w_ready !== 1'b1)
      error("w_ready low while a bank is free for the next batch");
    else if (ready_rule == READY_LOW && w_ready !== 1'b0)
      error($sformatf("w_ready high while batch %0d still holds the other bank", stall_batch.number));
    else if (ready_rule == READY_RISING && w_ready !== 1'b0)
      error($sformatf("w_ready high %0d cycles after the end-of-batch transfer that frees a bank, before the second edge",
                      cycle - stall_release));
    if (stall_release >= 0 && w_ready === 1'b1) begin
      if (cycle - stall_release < ready_rise_min)
        ready_rise_min = int'(cycle - stall_release);
      if (cycle - stall_release > ready_rise_max)
        ready_rise_max = int'(cycle - stall_release);
      stall_release = -1;
    end
  endfunction

  function automatic void check_vis();
    beat_record expected;
    int         latency;

    if ($isunknown({e_vis_valid, e_vis, e_vis_idx})) begin
      error($sformatf("e_vis outputs unknown: valid %b vis %h idx %h", e_vis_valid, e_vis, e_vis_idx));
      return;
    end

    if (e_vis_valid != 2'b00) begin
      if (beats.size() == 0) begin
        error($sformatf("e_vis_valid %b without a beat: vis %h idx %0d", e_vis_valid, e_vis, e_vis_idx));
        return;
      end
      expected = beats.pop_front();
      latency  = int'(cycle - expected.taken);
      latency_seen = 1'b1;
      if (latency > max_latency)
        max_latency = latency;
      if (latency != VIS_LATENCY)
        error($sformatf("beat %0d presented %0d cycles after it was taken, not %0d",
                        expected.idx / 2, latency, VIS_LATENCY));

      if (expected.two_sets) begin
        check_two_sets(expected);
        return;
      end
      if (e_vis_valid !== expected.valid || e_vis !== expected.vis || e_vis_idx !== expected.idx)
        error($sformatf("visibility of index %0d: valid %b vis %h idx %0d, expected valid %b vis %h idx %0d",
                        expected.idx, e_vis_valid, e_vis, e_vis_idx, expected.valid, expected.vis, expected.idx));
      return;
    end

    if (e_vis !== '0 || e_vis_idx !== '0)
      error($sformatf("e_vis %h e_vis_idx %h while e_vis_valid is 00", e_vis, e_vis_idx));
    if (beats.size() > 0 && !beats[0].flagged && beats[0].taken + VIS_LATENCY <= cycle) begin
      error($sformatf("no visibility output for index %0d, taken at cycle %0d", beats[0].idx, beats[0].taken));
      beats[0].flagged = 1'b1;
    end
  endfunction

  // The batch takes the register's old value (0) or its new one (1)
  function automatic void take_set(batch_record batch, int choice);
    batch.set_taken = choice;
    if (choice == 0) begin
      splits_before++;
      return;
    end
    splits_after++;
    for (int c = 0; c < CASCADES; c++) begin
      cascade_survivors[c] += longint'($countones(batch.other_survivors[c])) - longint'($countones(batch.survivors[c]));
      batch.survivors[c] = batch.other_survivors[c];
    end
    survivors_expected  += batch.other_expected - batch.expected;
    batch.expected      = batch.other_expected;
    batch.has_survivors = batch.other_has_survivors;
    if (batch.number == loaded_number)
      active = batch.other_sets;
  endfunction

  // A beat of a batch whose load met a write. The first beat whose two judgements differ decides
  // which value the batch took, and every later beat must agree with it.
  function automatic void check_two_sets(beat_record expected);
    batch_record batch;
    logic [15:0] wanted;

    batch = expected.batch;
    if (batch.set_taken < 0 && expected.vis != expected.other_vis) begin
      if (e_vis === expected.vis)
        take_set(batch, 0);
      else if (e_vis === expected.other_vis)
        take_set(batch, 1);
    end
    wanted = (batch.set_taken == 1) ? expected.other_vis : expected.vis;

    if (e_vis_valid !== expected.valid || e_vis_idx !== expected.idx)
      error($sformatf("visibility of index %0d: valid %b idx %0d, expected valid %b idx %0d",
                      expected.idx, e_vis_valid, e_vis_idx, expected.valid, expected.idx));
    else if (e_vis !== wanted)
      error($sformatf("batch %0d is judged with neither the old nor the new whole value of slice %0d word %0d: index %0d shows vis %h, expected %s",
                      batch.number, batch.open_slice, batch.open_word, expected.idx, e_vis,
                      (batch.set_taken < 0) ? $sformatf("%h (old) or %h (new)", expected.vis, expected.other_vis)
                                            : $sformatf("%h (%s value, as earlier beats)", wanted,
                                                        (batch.set_taken == 1) ? "new" : "old")));
  endfunction

  // Idle cycles of the hand-over between two cascades. A slice reads at most TAIL_WORDS
  // words ahead of the one it sends, so when each of the current cascade's last TAIL_WORDS non-empty
  // words holds one or two survivors, its last read reaches the sequencer too late for the next
  // slice to have its first word ready, and the hand-over costs one cycle more. A later cascade with
  // no more words than that, each with one or two survivors, may cost the extra cycle or not,
  // depending on how early it was started, so the result is flagged as uncertain.
  function automatic int handover_cost(batch_record batch, int from, int to, output bit uncertain);
    int words;
    int tail;
    int cost;
    bit first;
    words = (2 * batch.beats + 63) / 64;
    tail  = 0;
    cost  = (to < NEAR_SLICES) ? HANDOVER_NEAR : HANDOVER_FAR;
    uncertain = 1'b0;
    for (int word = words - 1; word >= 0 && tail < TAIL_WORDS; word--) begin
      if (batch.survivors[from][64 * word +: 64] == '0)
        continue;
      if ($countones(batch.survivors[from][64 * word +: 64]) > 2)
        return cost;
      tail++;
    end
    first = 1'b1;
    for (int c = 0; c < from; c++)
      if (batch.enable[c] && batch.has_survivors[c])
        first = 1'b0;
    if (words_used(batch, from) <= TAIL_WORDS)
      uncertain = !first;
    return cost + 1;
  endfunction

  function automatic int words_used(batch_record batch, int cascade);
    int used;
    used = 0;
    for (int word = 0; word < (2 * batch.beats + 63) / 64; word++)
      if (batch.survivors[cascade][64 * word +: 64] != '0)
        used++;
    return used;
  endfunction

  // Replay time of a batch that never ran short of credit from the edge before its bank became full.
  // Every such batch must meet the throughput bound, send the two lowest survivors of a word in each
  // transfer and send each cascade without an idle cycle. When its bank becomes full after the
  // previous end-of-batch transfer, the hand-overs must take exactly their cost, and so must the
  // whole replay, counted from REPLAY_DELAY edges after the closing beat to the edge at which the
  // end-of-batch transfer is taken. A batch that waits for the previous one is held to the bound from
  // that end-of-batch transfer.
  function automatic void check_replay_time(batch_record batch);
    longint ready;
    bit     from_idle;
    int     words;
    int     sending;
    int     replayed;
    int     previous;
    int     expected;
    int     leeway;
    bit     uncertain;
    int     cost;
    int     overhead;
    int     bound;
    int     taken;
    int     survivors;

    ready     = batch.close_cycle + BANK_FULL_DELAY;
    from_idle = ready > eob_cycle;
    if (!from_idle)
      ready = eob_cycle;
    if (short_cycle >= ready - 1) begin
      untimed_batches++;
      return;
    end

    words    = (2 * batch.beats + 63) / 64;
    sending  = 0;
    replayed = 0;
    previous = -1;
    expected = 0;
    leeway   = 0;
    for (int c = 0; c < CASCADES; c++) begin
      if (!batch.enable[c] || !batch.has_survivors[c])
        continue;
      if (previous < 0)
        expected = (c < NEAR_SLICES) ? SINGLE_NEAR : SINGLE_FAR;
      else begin
        expected += handover_cost(batch, previous, c, uncertain);
        if (uncertain) begin
          expected--;
          leeway++;
        end
      end
      previous = c;
      replayed++;
      for (int word = 0; word < words; word++) begin
        survivors = $countones(batch.survivors[c][64 * word +: 64]);
        sending += (survivors + 1) / 2;
      end
    end
    bound    = sending + 8 * replayed + 16;
    taken    = int'(cycle - ready);
    overhead = int'(cycle - batch.close_cycle) - REPLAY_DELAY - batch.transfers;

    timed_batches++;
    if (bound - taken < least_slack) begin
      least_slack       = bound - taken;
      least_slack_batch = batch.number;
    end
    if (slack_notes)
      note($sformatf("batch %0d: %0d cascades replayed in %0d cycles from %s, %0d transfers, bound %0d",
                     batch.number, replayed, taken, from_idle ? "its full bank" : "the previous end of batch",
                     batch.transfers, bound));
    if (taken > bound)
      error($sformatf("batch %0d replayed in %0d cycles from edge %0d, bound %0d (%0d cascades, %0d sending cycles)",
                      batch.number, taken, ready, bound, replayed, sending));

    if (batch.transfers != sending)
      error($sformatf("batch %0d sent its survivors in %0d transfers, expected %0d (two a transfer from each word)",
                      batch.number, batch.transfers, sending));
    if (batch.inner_idle != 0)
      error($sformatf("batch %0d: %0d idle cycles between transfers of one cascade", batch.number, batch.inner_idle));
    if (!from_idle || replayed == 0)
      return;

    exact_batches++;
    foreach (batch.handover_to[i]) begin
      handovers_timed++;
      cost = handover_cost(batch, batch.handover_from[i], batch.handover_to[i], uncertain);
      if (uncertain)
        uncertain_handovers++;
      if (batch.handover_idle[i] != cost && !(uncertain && batch.handover_idle[i] == cost - 1))
        error($sformatf("batch %0d: hand-over from cascade %0d to %0d after %0d idle cycles, expected %0d%s",
                        batch.number, batch.handover_from[i], batch.handover_to[i], batch.handover_idle[i],
                        cost, uncertain ? " or one less" : ""));
    end
    if (overhead < expected || overhead > expected + leeway)
      error($sformatf("batch %0d: replay of cascades %b took %0d cycles beyond its %0d transfers, expected %0d%s",
                      batch.number, batch.enable & batch.has_survivors, overhead, batch.transfers, expected,
                      (leeway > 0) ? $sformatf(" to %0d", expected + leeway) : ""));
  endfunction

  function automatic void check_replay();
    batch_record batch;
    bit          transfer;
    int          cascade;
    int          index;
    int          lane_cascade;
    int          lane_index;
    real         rate;

    if ($isunknown({e_rep_valid, e_rep_idx, e_rep_casc, e_rep_eob})) begin
      error($sformatf("e_rep outputs unknown: valid %b idx %h casc %h eob %b",
                      e_rep_valid, e_rep_idx, e_rep_casc, e_rep_eob));
      return;
    end

    transfer = e_rep_valid != 2'b00 || e_rep_eob;
    if (!transfer) begin
      if (e_rep_idx != '0 || e_rep_casc != '0)
        error($sformatf("e_rep_idx %h e_rep_casc %h without a transfer", e_rep_idx, e_rep_casc));
      return;
    end

    if (batches.size() == 0 || !batches[0].closed) begin
      error($sformatf("replay transfer (valid %b eob %b idx %h casc %h) with no closed batch waiting",
                      e_rep_valid, e_rep_eob, e_rep_idx, e_rep_casc));
      return;
    end
    batch = batches[0];
    if (cycle <= batch.close_cycle + BANK_FULL_DELAY)
      error($sformatf("batch %0d replayed %0d cycles after it closed, before its bank is full",
                      batch.number, cycle - batch.close_cycle));

    if (e_rep_eob) begin
      if (e_rep_valid != 2'b00 || e_rep_idx != '0 || e_rep_casc != '0)
        error($sformatf("end-of-batch transfer carries valid %b idx %h casc %h", e_rep_valid, e_rep_idx, e_rep_casc));
      if (next_survivor(batch, cascade, index))
        error($sformatf("end-of-batch of batch %0d before cascade %0d index %0d (%0d of %0d survivors sent)",
                        batch.number, cascade, index, batch.sent, batch.expected));
      check_replay_time(batch);
      void'(batches.pop_front());
      eobs_sent++;
      eob_cycle = cycle;
      if (ready_rule == READY_LOW && stall_batch == batch)
        release_ready(cycle);
      if (batch.sent >= 64) begin
        rate = real'(batch.sent) / real'(batch.last_sent - batch.first_sent + 1);
        if (rep_windows == 0 || rate < min_rep_rate)
          min_rep_rate = rate;
        rep_windows++;
      end
      return;
    end

    if (e_rep_valid == 2'b10)
      error("replay lane 1 valid without lane 0");
    if (e_rep_valid == 2'b11 && e_rep_casc[2:0] != e_rep_casc[5:3])
      error($sformatf("one transfer holds cascades %0d and %0d", e_rep_casc[2:0], e_rep_casc[5:3]));

    // Idle cycles inside a cascade and at each hand-over
    lane_cascade = int'(e_rep_casc[2:0]);
    if (batch.transfers > 0) begin
      if (lane_cascade == batch.last_cascade)
        batch.inner_idle += int'(cycle - batch.last_transfer) - 1;
      else begin
        batch.handover_from.push_back(batch.last_cascade);
        batch.handover_to.push_back(lane_cascade);
        batch.handover_idle.push_back(int'(cycle - batch.last_transfer) - 1);
      end
    end
    batch.transfers++;
    batch.last_transfer = cycle;
    batch.last_cascade  = lane_cascade;

    for (int lane = 0; lane < 2; lane++) begin
      lane_cascade = int'(e_rep_casc[lane * 3 +: 3]);
      lane_index   = int'(e_rep_idx[lane * 14 +: 14]);
      if (!e_rep_valid[lane]) begin
        if (lane_cascade != 0 || lane_index != 0)
          error($sformatf("replay lane %0d not valid but carries casc %0d idx %0d", lane, lane_cascade, lane_index));
        continue;
      end
      if (!next_survivor(batch, cascade, index))
        error($sformatf("batch %0d: survivor casc %0d idx %0d after every expected survivor was sent",
                        batch.number, lane_cascade, lane_index));
      else begin
        if (lane_cascade != cascade || lane_index != index)
          error($sformatf("batch %0d: survivor casc %0d idx %0d, expected casc %0d idx %0d",
                          batch.number, lane_cascade, lane_index, cascade, index));
        batch.index++;
      end
      if (batch.sent == 0)
        batch.first_sent = cycle;
      batch.last_sent = cycle;
      batch.sent++;
      survivors_sent++;
    end
  endfunction

  function automatic void take_beat();
    batch_record batch;
    beat_record  expected;
    logic [7:0]  vector;
    box_t        box;
    bit          meets_write;

    meets_write = !batch_open && apply_armed && write_open;
    if (!batch_open && apply_armed)
      loaded_number = int'(batches_closed);
    if (!batch_open) begin
      if (apply_armed) begin
        for (int c = 0; c < CASCADES; c++)
          active[c] = programmed[c];
        active_enable = enable_programmed;
        apply_armed   = 1'b0;
        applies_taken++;
      end
      batch = new();
      batch.number        = int'(batches_closed);
      batch.enable        = active_enable;
      batch.has_survivors = '0;
      batch.beats         = 0;
      batch.closed        = 1'b0;
      batch.cascade       = 0;
      batch.index         = 0;
      batch.expected      = 0;
      batch.sent          = 0;
      batch.transfers     = 0;
      batch.inner_idle    = 0;
      for (int c = 0; c < CASCADES; c++)
        batch.survivors[c] = '0;
      batches.push_back(batch);
      batch_open = 1'b1;
      beat_count = 0;
    end
    batch = batches[batches.size() - 1];
    if (meets_write) begin
      batch.two_sets            = 1'b1;
      batch.set_taken           = -1;
      batch.open_slice          = write_slice;
      batch.open_word           = write_word;
      batch.other_sets          = active;
      batch.other_has_survivors = '0;
      batch.other_expected      = 0;
      batch.other_sets[write_slice][write_word] = write_value;
      for (int c = 0; c < CASCADES; c++)
        batch.other_survivors[c] = '0;
      split_batch = batch;
    end

    expected.taken   = cycle;
    expected.valid   = w_tri_en;
    expected.idx     = 14'(2 * beat_count);
    expected.flagged = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      vector = visibility(w_pos, lane, w_tri_en[lane], active, batch.enable);
      expected.vis[lane * 8 +: 8] = vector;
      if (w_tri_en[lane]) begin
        box = form_box(w_pos, lane);
        if (box.keep)
          kept_lanes++;
      end
      for (int c = 0; c < CASCADES; c++)
        if (vector[c]) begin
          batch.survivors[c][2 * beat_count + lane] = 1'b1;
          batch.has_survivors[c] = 1'b1;
          batch.expected++;
          survivors_expected++;
          cascade_survivors[c]++;
        end
    end

    // Second judgement, with the written value
    expected.batch     = batch;
    expected.two_sets  = batch.two_sets && batch.set_taken < 0;
    expected.other_vis = expected.vis;
    if (expected.two_sets)
      for (int lane = 0; lane < 2; lane++) begin
        vector = visibility(w_pos, lane, w_tri_en[lane], batch.other_sets, batch.enable);
        expected.other_vis[lane * 8 +: 8] = vector;
        for (int c = 0; c < CASCADES; c++)
          if (vector[c]) begin
            batch.other_survivors[c][2 * beat_count + lane] = 1'b1;
            batch.other_has_survivors[c] = 1'b1;
            batch.other_expected++;
          end
      end

    beats.push_back(expected);

    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    beats_taken++;
    triangles += int'(w_tri_en[0]) + int'(w_tri_en[1]);
    beat_count++;
    batch.beats = beat_count;

    if (w_last || beat_count == BATCH_BEATS) begin
      batch.closed      = 1'b1;
      batch.close_cycle = cycle;
      batch_open        = 1'b0;
      batches_closed++;

      // The other bank is still held while an older batch waits for its end-of-batch transfer.
      // A transfer seen at this very edge frees that bank one edge too late, so w_ready still
      // falls here and rises at the next edge.
      if (batches.size() >= 2) begin
        ready_rule  = READY_LOW;
        stall_batch = batches[batches.size() - 2];
        stall_since = cycle;
        stalls_seen++;
      end else if (eob_cycle == cycle) begin
        release_ready(cycle);
      end
    end
  endfunction

  // Outputs that must be quiet while the top's logic is held in reset
  function automatic void check_quiet(string situation);
    if (w_ready !== 1'b0)
      error($sformatf("w_ready %b %s", w_ready, situation));
    if (e_vis_valid !== 2'b00 || e_vis !== '0 || e_vis_idx !== '0)
      error($sformatf("e_vis_valid %b e_vis %h %s", e_vis_valid, e_vis, situation));
    if (e_rep_valid !== 2'b00 || e_rep_eob !== 1'b0 || e_rep_idx !== '0 || e_rep_casc !== '0)
      error($sformatf("e_rep_valid %b e_rep_eob %b %s", e_rep_valid, e_rep_eob, situation));
  endfunction

  function automatic void check_running();
    check_ready();
    check_vis();
    check_replay();
    if (w_valid === 1'b1 && w_ready === 1'b1)
      take_beat();
  endfunction

  // Second low edge of geo_rst_n: a reset that cuts traffic is recorded, and in the runs that ask
  // for it w_ready must be 0 from the edge at which the logic behind the west port enters reset,
  // WEST_RESET_EDGES edges after the pin, since a beat taken there would be lost
  function automatic void check_reset_edge();
    cuts++;
    cut_after_beat = last_beat_cycle == cycle - 1;
    cut_offered    = w_valid === 1'b1;
    if (check_west_reset && low_edges >= WEST_RESET_EDGES && w_ready !== 1'b0)
      error($sformatf("w_ready %b at low edge %0d of geo_rst_n, where the logic behind the west port is in reset%s",
                      w_ready, low_edges + 1, cut_offered ? ", so the beat offered there is taken and lost" : ""));
  endfunction

  // Sampled between edges, after the receiver has counted this edge's transfer and credits
  always @(negedge geo_clk)
    if (credit_short)
      short_cycle = cycle - 1;

  // The top's logic follows geo_rst_n one edge late. At the first two low edges the ports still
  // show normal operation, from the third they are quiet. After the release the ports stay quiet
  // at the first two high edges, and w_ready, having risen at the second, is sampled high at the third.
  always @(posedge geo_clk) begin
    cycle <= cycle + 1;

    if (running && geo_rst_n !== 1'b1 && low_edges == 1)
      check_reset_edge();
    if (running && (geo_rst_n === 1'b1 || low_edges < 2))
      check_running();
    else if (geo_rst_n !== 1'b1 && low_edges >= 2)
      check_quiet($sformatf("at low edge %0d of geo_rst_n", low_edges + 1));
    else if (geo_rst_n === 1'b1 && reset_seen)
      check_quiet($sformatf("at high edge %0d after geo_rst_n", high_edges + 1));

    if (geo_rst_n !== 1'b1) begin
      if (low_edges >= 1) begin
        clear_traffic();
        clear_registers();
        running = 1'b0;
      end
      low_edges  <= low_edges + 1;
      high_edges <= 0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      low_edges <= 0;
      if (!running) begin
        if (high_edges == 1) begin
          ready_rule = READY_HIGH;
          running    = 1'b1;
        end
        high_edges <= high_edges + 1;
      end
    end
  end

endmodule
