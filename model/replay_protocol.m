-- Messages of the bank and replay protocol, two cascades and three batches

const
  CASCADES: 2;
  BANKS: 2;
  WORDS: 2;
  BATCHES: 3;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;
  RX_ENTRIES: 2;

  -- Release rules
  RULE_REV_A: 0;
  RULE_EARLY: 1;
  RULE_EARLY_ENABLED: 2;
  RULE_EARLY_OR_A: 3;
  RULE_EARLY_UNPOPPED: 4;

  RELEASE_RULE: 0;
  POP_AT_START: true;

type
  casc_t: 0..CASCADES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..WORDS-1;
  word_ptr_t: 0..WORDS;
  batch_t: 0..BATCHES-1;
  batch_count_t: 0..BATCHES;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  credit_t: 0..RX_ENTRIES;
  hold_count_t: 0..2;
  flags_t: array [casc_t] of boolean;

  bank_state_t: enum { FREE, FILLING, CLOSING, FULL, REPLAYING };

  bank_rec: record
    state: bank_state_t;
    batch: batch_t;
    read: flags_t;
  end;

  entry_rec: record
    batch: batch_t;
    bank: bank_t;
    last_word: word_t;
    enable: flags_t;
    has_survivors: flags_t;
    full: boolean;
  end;

  sequencer_rec: record
    active: boolean;
    entry: entry_rec;
    started: flags_t;
    last_read: flags_t;
    done: flags_t;
  end;

  start_msg_rec: record
    valid: boolean;
    bank: bank_t;
    last_word: word_t;
  end;

  held_rec: record
    word: word_t;
    tag: batch_t;
  end;

  reader_state_t: enum { IDLE, READING, DRAINING };

  slice_rec: record
    state: reader_state_t;
    bank: bank_t;
    last_word: word_t;
    pointer: word_ptr_t;
    held: array [0..1] of held_rec;
    held_count: hold_count_t;
  end;

  transfer_rec: record
    eob: boolean;
    batch: batch_t;
    casc: casc_t;
    word: word_t;
    bank: bank_t;
  end;

  truth_rec: record
    survivor: array [casc_t] of array [word_t] of boolean;
  end;

var
  -- Top: batch and bank control
  banks: array [bank_t] of bank_rec;
  filling: boolean;
  next_bank: bank_t;
  next_batch: batch_count_t;

  -- Close queue and replay sequencer
  queue: array [0..QUEUE_DEPTH-1] of entry_rec;
  queue_count: queue_count_t;
  sequencer: sequencer_rec;

  -- Slices and their messages
  sram: array [casc_t] of array [bank_t] of array [word_t] of batch_t;
  slices: array [casc_t] of slice_rec;
  rp_start: array [casc_t] of start_msg_rec;
  rp_lastrd: array [casc_t] of boolean;
  rp_done: array [casc_t] of boolean;

  -- East FIFO and credit link
  fifo: array [0..FIFO_DEPTH-1] of transfer_rec;
  fifo_count: fifo_count_t;
  credits: credit_t;
  credits_owed: credit_t;
  rx_count: credit_t;

  -- Receiver scoreboard
  truth: array [batch_t] of truth_rec;
  rx_expected: batch_count_t;
  rx_casc: casc_t;
  rx_word: word_t;


function bit(value: 0..255; index: 0..7): boolean;
var shifted: 0..255;
begin
  shifted := value;
  for i := 0 to 7 do
    if i < index then
      shifted := shifted / 2;
    end;
  end;
  return shifted % 2 = 1;
end;

function replayed(entry: entry_rec; c: casc_t): boolean;
begin
  return entry.enable[c] & entry.has_survivors[c];
end;

-- A cascade that is not replayed is read from the start
function counts_as_read(entry: entry_rec; c: casc_t): boolean;
begin
  if RELEASE_RULE = RULE_EARLY_ENABLED then
    return !entry.enable[c];
  end;
  return !replayed(entry, c);
end;

function served_in_queue(): boolean;
begin
  return !POP_AT_START & sequencer.active;
end;

-- Old data of bank b that some unit has yet to read
function still_needed(b: bank_t): boolean;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count & !(i = 0 & served_in_queue()) then
      if queue[i].full & queue[i].bank = b then
        return true;
      end;
    end;
  end;
  if sequencer.active then
    if sequencer.entry.bank = b then
      if exists c: casc_t do replayed(sequencer.entry, c) & !sequencer.last_read[c] end then
        return true;
      end;
    end;
  end;
  for c: casc_t do
    if slices[c].state = READING then
      if slices[c].bank = b then
        return true;
      end;
    end;
    if rp_start[c].valid then
      if rp_start[c].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure release_bank(b: bank_t);
begin
  assert banks[b].state = REPLAYING "release of a bank that is not replaying";
  banks[b].state := FREE;
  undefine banks[b].batch;
  undefine banks[b].read;
end;

procedure push_transfer(transfer: transfer_rec);
begin
  assert fifo_count < FIFO_DEPTH "east FIFO overflow";
  fifo[fifo_count] := transfer;
  fifo_count := fifo_count + 1;
end;

procedure drop_queue_head();
begin
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure receive(transfer: transfer_rec);
begin
  assert rx_count < RX_ENTRIES "receiver buffer overflow";
  rx_count := rx_count + 1;
  assert rx_expected < BATCHES "transfer after the last batch";
  assert transfer.batch = rx_expected "transfer of a batch out of close order";

  if transfer.eob then
    for c: casc_t do
      for w: word_t do
        assert !truth[rx_expected].survivor[c][w] "survivor lost";
      end;
    end;
    undefine truth[rx_expected];
    undefine rx_casc;
    undefine rx_word;
    rx_expected := rx_expected + 1;
  else
    if !isundefined(rx_casc) then
      assert transfer.casc > rx_casc | (transfer.casc = rx_casc & transfer.word > rx_word) "survivor out of order";
    end;
    -- A survivor is struck off when it arrives, so a second copy fails here
    assert truth[rx_expected].survivor[transfer.casc][transfer.word] "survivor sent twice or never held";
    truth[rx_expected].survivor[transfer.casc][transfer.word] := false;
    rx_casc := transfer.casc;
    rx_word := transfer.word;
  end;
end;


startstate "reset"
begin
  undefine banks;
  for b: bank_t do
    banks[b].state := FREE;
  end;
  filling := false;
  next_bank := 0;
  next_batch := 0;

  undefine queue;
  queue_count := 0;
  undefine sequencer;
  sequencer.active := false;

  undefine sram;
  for c: casc_t do
    undefine slices[c];
    slices[c].state := IDLE;
    slices[c].held_count := 0;
    undefine rp_start[c];
    rp_start[c].valid := false;
    rp_lastrd[c] := false;
    rp_done[c] := false;
  end;

  undefine fifo;
  fifo_count := 0;

  -- The counter restarts at 0 and the receiver supplies the initial credits
  credits := 0;
  credits_owed := RX_ENTRIES;
  rx_count := 0;

  undefine truth;
  rx_expected := 0;
  undefine rx_casc;
  undefine rx_word;
end;


-- Input: open and close batches

rule "open batch"
  !filling & next_batch < BATCHES & banks[next_bank].state = FREE
==>
begin
  assert !still_needed(next_bank) "bank opened while its survivors are still needed";

  -- The first beat clears the map of non-empty words
  for c: casc_t do
    undefine sram[c][next_bank];
  end;
  banks[next_bank].state := FILLING;
  banks[next_bank].batch := next_batch;
  filling := true;
end;

-- Survivor bit c * WORDS + w of a batch, enable bit c
ruleset enable_bits: 0..3; survivor_bits: 0..15; last: word_t do
rule "close batch"
  filling &
  forall c: casc_t do forall w: word_t do
    bit(survivor_bits, c * WORDS + w) -> (bit(enable_bits, c) & w <= last)
  end end
==>
var
  b: bank_t;
  entry: entry_rec;
begin
  b := next_bank;
  assert banks[b].state = FILLING "close of a bank that is not filling";
  assert !still_needed(b) "bank written while its survivors are still needed";
  assert queue_count < QUEUE_DEPTH "close queue overflow";

  -- Slice writes, up to the last word
  for c: casc_t do
    entry.enable[c] := bit(enable_bits, c);
    entry.has_survivors[c] := false;
    for w: word_t do
      truth[next_batch].survivor[c][w] := bit(survivor_bits, c * WORDS + w);
      if bit(survivor_bits, c * WORDS + w) then
        sram[c][b][w] := next_batch;
        entry.has_survivors[c] := true;
      end;
    end;
  end;

  entry.batch := next_batch;
  entry.bank := b;
  entry.last_word := last;
  entry.full := false;
  queue[queue_count] := entry;
  queue_count := queue_count + 1;

  banks[b].state := CLOSING;
  filling := false;
  next_bank := (b + 1) % BANKS;
  next_batch := next_batch + 1;
end;
endruleset;

-- The write delay is the same for every batch, so banks become full in close order
rule "bank full"
  exists i: 0..QUEUE_DEPTH-1 do i < queue_count & !queue[i].full end
==>
var oldest: 0..QUEUE_DEPTH;
begin
  oldest := QUEUE_DEPTH;
  for i := QUEUE_DEPTH-1 to 0 by -1 do
    if i < queue_count & !queue[i].full then
      oldest := i;
    end;
  end;
  assert banks[queue[oldest].bank].state = CLOSING "bank full message in a bank that is not closing";
  banks[queue[oldest].bank].state := FULL;
  queue[oldest].full := true;
end;


-- Replay sequencer

rule "start batch"
  !sequencer.active & queue_count > 0 & queue[0].full
==>
begin
  assert banks[queue[0].bank].state = FULL "replay of a bank that is not full";
  assert banks[queue[0].bank].batch = queue[0].batch "bank holds another batch than its entry";
  banks[queue[0].bank].state := REPLAYING;
  for c: casc_t do
    banks[queue[0].bank].read[c] := counts_as_read(queue[0], c);
  end;
  sequencer.active := true;
  sequencer.entry := queue[0];
  for c: casc_t do
    sequencer.started[c] := false;
    sequencer.last_read[c] := false;
    sequencer.done[c] := false;
  end;
  if POP_AT_START then
    drop_queue_head();
  end;
end;

-- The next cascade starts once every earlier replayed one has read its last word
ruleset c: casc_t do
rule "rp_start"
  sequencer.active & replayed(sequencer.entry, c) & !sequencer.started[c] &
  forall earlier: casc_t do
    earlier < c -> (replayed(sequencer.entry, earlier) -> sequencer.last_read[earlier])
  end
==>
begin
  assert !rp_start[c].valid "rp_start sent twice";
  rp_start[c].valid := true;
  rp_start[c].bank := sequencer.entry.bank;
  rp_start[c].last_word := sequencer.entry.last_word;
  sequencer.started[c] := true;
end;

rule "take rp_lastrd"
  rp_lastrd[c]
==>
begin
  assert sequencer.active & sequencer.started[c] & !sequencer.last_read[c] "unexpected rp_lastrd";
  assert banks[sequencer.entry.bank].state = REPLAYING "rp_lastrd for a bank that is not replaying";
  sequencer.last_read[c] := true;
  banks[sequencer.entry.bank].read[c] := true;
  rp_lastrd[c] := false;
end;

-- rp_lastrd and rp_done of one slice come through the same corridor stages, in order
rule "take rp_done"
  rp_done[c] & !rp_lastrd[c]
==>
begin
  assert sequencer.active & sequencer.last_read[c] & !sequencer.done[c] "unexpected rp_done";
  sequencer.done[c] := true;
  rp_done[c] := false;
end;
endruleset;

rule "queue end of batch"
  sequencer.active &
  forall c: casc_t do replayed(sequencer.entry, c) -> sequencer.done[c] end &
  fifo_count < FIFO_DEPTH
==>
var eob: transfer_rec;
begin
  eob.eob := true;
  eob.batch := sequencer.entry.batch;
  eob.bank := sequencer.entry.bank;
  push_transfer(eob);
  if !POP_AT_START then
    drop_queue_head();
  end;
  undefine sequencer;
  sequencer.active := false;
end;


-- Early release of a bank

ruleset b: bank_t do
rule "early release"
  RELEASE_RULE != RULE_REV_A &
  banks[b].state = REPLAYING &
  forall c: casc_t do banks[b].read[c] end
==>
begin
  release_bank(b);
end;

-- Taken from the status term, which holds for an entry that has no replayed cascade
rule "early release before the pop"
  RELEASE_RULE = RULE_EARLY_UNPOPPED &
  banks[b].state = FULL &
  exists i: 0..QUEUE_DEPTH-1 do
    i < queue_count & !(i = 0 & served_in_queue()) &
    queue[i].bank = b & queue[i].full &
    forall c: casc_t do !replayed(queue[i], c) end
  end
==>
begin
  banks[b].state := FREE;
  undefine banks[b].batch;
end;
endruleset;


-- Slice replay readers

ruleset c: casc_t do
rule "slice takes rp_start"
  rp_start[c].valid
==>
begin
  assert slices[c].state = IDLE "rp_start to a busy slice";
  slices[c].state := READING;
  slices[c].bank := rp_start[c].bank;
  slices[c].last_word := rp_start[c].last_word;
  slices[c].pointer := 0;
  undefine rp_start[c];
  rp_start[c].valid := false;
end;

-- Word register and prefetch hold at most two words
rule "slice reads a word"
  slices[c].state = READING & slices[c].held_count < 2
==>
var
  b: bank_t;
  w: word_t;
begin
  b := slices[c].bank;
  w := slices[c].pointer;
  assert banks[b].state = REPLAYING "read of a bank that is not replaying";
  if !isundefined(sram[c][b][w]) then
    slices[c].held[slices[c].held_count].word := w;
    slices[c].held[slices[c].held_count].tag := sram[c][b][w];
    slices[c].held_count := slices[c].held_count + 1;
  end;

  -- rp_lastrd once no non-empty word is left up to the last word
  if w = slices[c].last_word |
     forall later: word_t do (later > w & later <= slices[c].last_word) -> isundefined(sram[c][b][later]) end then
    assert !rp_lastrd[c] "rp_lastrd sent twice";
    rp_lastrd[c] := true;
    slices[c].state := DRAINING;
    undefine slices[c].pointer;
  else
    slices[c].pointer := w + 1;
  end;
end;

-- rp_go: the sequencer lets only the lowest unfinished replayed cascade send
rule "slice sends a survivor"
  slices[c].held_count > 0 & fifo_count < FIFO_DEPTH &
  sequencer.active & sequencer.started[c] &
  forall earlier: casc_t do
    earlier < c -> (replayed(sequencer.entry, earlier) -> sequencer.done[earlier])
  end
==>
var survivor: transfer_rec;
begin
  survivor.eob := false;
  survivor.batch := slices[c].held[0].tag;
  survivor.casc := c;
  survivor.word := slices[c].held[0].word;
  push_transfer(survivor);
  slices[c].held[0] := slices[c].held[1];
  undefine slices[c].held[1];
  slices[c].held_count := slices[c].held_count - 1;
end;

rule "slice done"
  slices[c].state = DRAINING & slices[c].held_count = 0
==>
begin
  assert !rp_done[c] "rp_done sent twice";
  rp_done[c] := true;
  undefine slices[c];
  slices[c].state := IDLE;
  slices[c].held_count := 0;
end;
endruleset;


-- Credit link and receiver

rule "send transfer"
  fifo_count > 0 & credits > 0
==>
var transfer: transfer_rec;
begin
  transfer := fifo[0];
  for i := 0 to FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
  credits := credits - 1;

  receive(transfer);

  if transfer.eob & (RELEASE_RULE = RULE_REV_A | RELEASE_RULE = RULE_EARLY_OR_A) then
    if RELEASE_RULE = RULE_REV_A | banks[transfer.bank].state != FREE then
      release_bank(transfer.bank);
    end;
  end;
end;

rule "receiver frees an entry"
  rx_count > 0
==>
begin
  rx_count := rx_count - 1;
  credits_owed := credits_owed + 1;
end;

rule "credit returned"
  credits_owed > 0
==>
begin
  assert credits < RX_ENTRIES "credit counter overflow";
  credits_owed := credits_owed - 1;
  credits := credits + 1;
end;

-- Every batch sends a bounded number of messages, so every path ends. With
-- this rule enabled only at the end, the stuck-state check of the verifier
-- fails every path on which some batch never finishes.
rule "all batches finished"
  rx_expected = BATCHES & rx_count = 0 & credits_owed = 0
==>
begin
end;


invariant "credits are conserved"
  credits + credits_owed + rx_count = RX_ENTRIES;

invariant "a written bank holds no data still to be read"
  forall b: bank_t do
    (banks[b].state = FILLING | banks[b].state = CLOSING) -> !still_needed(b)
  end;

invariant "every replaying bank has a pending release"
  forall b: bank_t do
    banks[b].state = REPLAYING ->
      ((sequencer.active & sequencer.entry.bank = b & banks[b].batch = sequencer.entry.batch) |
       exists i: 0..FIFO_DEPTH-1 do i < fifo_count & fifo[i].eob & fifo[i].bank = b end |
       (RELEASE_RULE != RULE_REV_A & forall c: casc_t do banks[b].read[c] end))
  end;

cover "batch with no enabled cascade served"
  sequencer.active & forall c: casc_t do !sequencer.entry.enable[c] end;

cover "enabled batch with no survivors served"
  sequencer.active & forall c: casc_t do sequencer.entry.enable[c] & !sequencer.entry.has_survivors[c] end;

cover "survivors only in the first cascade"
  sequencer.active & sequencer.entry.has_survivors[0] & forall c: casc_t do c > 0 -> !sequencer.entry.has_survivors[c] end;

cover "last word empty in a replayed cascade"
  exists c: casc_t do
    slices[c].state = READING & slices[c].last_word > 0 & isundefined(sram[c][slices[c].bank][slices[c].last_word])
  end;

cover "credit starvation with a full east FIFO"
  credits = 0 & fifo_count = FIFO_DEPTH;

cover "two batches wait in the close queue"
  RELEASE_RULE = RULE_REV_A |
  (queue_count = QUEUE_DEPTH & sequencer.active);

cover "next batch fills a bank whose batch is still replayed"
  RELEASE_RULE = RULE_REV_A |
  (sequencer.active & banks[sequencer.entry.bank].state = FILLING);
