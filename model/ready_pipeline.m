-- Cycle model of the w_ready register and the bank states that it reads

const
  BANKS: 2;
  BATCH_BEATS: 4;
  FULL_DELAY: 12;
  QUEUE_DEPTH: 2;

  RULE_REV_A: 0;
  RULE_EARLY: 1;
  RULE_EARLY_OR_A: 2;
  RELEASE_RULE: 0;

type
  bank_t: 0..BANKS-1;
  beat_count_t: 0..BATCH_BEATS;
  timer_t: 0..FULL_DELAY;
  queue_count_t: 0..QUEUE_DEPTH;
  bank_state_t: enum { FREE, FILLING, CLOSING, FULL, REPLAYING };

  bank_rec: record
    state: bank_state_t;
    timer: timer_t;
    age: timer_t;
  end;

var
  w_ready: boolean;
  banks: array [bank_t] of bank_rec;
  filling: boolean;
  fill_bank: bank_t;
  beats: beat_count_t;
  next_bank: bank_t;

  queue: array [0..QUEUE_DEPTH-1] of bank_t;
  queue_count: queue_count_t;

  sequencer_busy: boolean;
  sequencer_bank: bank_t;
  sequencer_released: boolean;

  -- Observers
  source_beats: beat_count_t;
  closed_with_other_free: boolean;
  closed_by_limit: boolean;
  freed: array [bank_t] of boolean;


startstate "reset"
begin
  w_ready := false;
  undefine banks;
  -- Reset counts as the edge that freed both banks
  for b: bank_t do
    banks[b].state := FREE;
    freed[b] := true;
  end;
  filling := false;
  undefine fill_bank;
  undefine beats;
  next_bank := 0;

  undefine queue;
  queue_count := 0;

  sequencer_busy := false;
  undefine sequencer_bank;
  undefine sequencer_released;

  source_beats := 0;
  closed_with_other_free := false;
  closed_by_limit := false;
end;


-- One geo_clk edge. Every decision reads now, the state before the edge, as a
-- register would, and the replay side's events of the cycle are free inputs.
ruleset valid: boolean; last: boolean; pop: boolean; release: boolean; finish: boolean do
rule "geo_clk edge"
  -- Skip parameter sets that mean the same as another
  (pop -> (!sequencer_busy & queue_count > 0)) &
  (pop -> banks[queue[0]].state = FULL) &
  (release -> (RELEASE_RULE != RULE_REV_A & sequencer_busy & !sequencer_released)) &
  (finish -> sequencer_busy)
==>
var
  now: array [bank_t] of bank_rec;
  accept: boolean;
  closes: boolean;
  b: bank_t;
  count: beat_count_t;
  head: bank_t;
begin
  now := banks;
  accept := valid & w_ready;
  closes := false;

  -- Source side: it counts its own beats and ends a batch with w_last or at the limit
  if accept then
    if last | source_beats + 1 = BATCH_BEATS then
      source_beats := 0;
    else
      source_beats := source_beats + 1;
    end;
  end;

  -- Write delay counters
  for i: bank_t do
    freed[i] := false;
    if now[i].state = CLOSING then
      if banks[i].age < FULL_DELAY then
        banks[i].age := banks[i].age + 1;
      end;
      if now[i].timer = 1 then
        banks[i].state := FULL;
        undefine banks[i].timer;
      else
        banks[i].timer := now[i].timer - 1;
      end;
    end;
  end;

  -- Replay side: pop at start, release by the selected rule
  if pop then
    head := queue[0];
    assert banks[head].age = FULL_DELAY "replay before the write delay has passed";
    banks[head].state := REPLAYING;
    undefine banks[head].age;
    for i := 0 to QUEUE_DEPTH-2 do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
    sequencer_busy := true;
    sequencer_bank := head;
    sequencer_released := false;
  end;

  if sequencer_busy & !pop then
    if release then
      assert now[sequencer_bank].state = REPLAYING "early release of a bank that is not replaying";
      banks[sequencer_bank].state := FREE;
      freed[sequencer_bank] := true;
      sequencer_released := true;
    end;
    if finish & (RELEASE_RULE = RULE_REV_A | sequencer_released) then
      -- Under the early rule the bank may already hold the next batch
      if RELEASE_RULE = RULE_REV_A | (RELEASE_RULE = RULE_EARLY_OR_A & now[sequencer_bank].state != FREE) then
        assert now[sequencer_bank].state = REPLAYING "release of a bank that is not replaying";
        banks[sequencer_bank].state := FREE;
        freed[sequencer_bank] := true;
      end;
      sequencer_busy := false;
      undefine sequencer_bank;
      undefine sequencer_released;
    end;
  end;

  -- West input register
  if accept then
    if filling then
      b := fill_bank;
      count := beats;
    else
      b := next_bank;
      count := 0;
    end;
    assert now[b].state = FREE | now[b].state = FILLING "beat taken into a bank that is neither free nor filling";
    count := count + 1;
    closes := last | count = BATCH_BEATS;
    assert closes = (source_beats = 0) "top and source disagree on the batch end";

    if closes then
      assert queue_count < QUEUE_DEPTH "close queue overflow";
      queue[queue_count] := b;
      queue_count := queue_count + 1;
      banks[b].state := CLOSING;
      banks[b].timer := FULL_DELAY;
      banks[b].age := 0;
      filling := false;
      undefine fill_bank;
      undefine beats;
      next_bank := (b + 1) % BANKS;
    else
      banks[b].state := FILLING;
      filling := true;
      fill_bank := b;
      beats := count;
    end;
  end;

  -- w_ready register: bank states before this edge and this cycle's handshake
  if filling then
    w_ready := true;
  else
    w_ready := now[next_bank].state = FREE;
  end;

  closed_with_other_free := closes & now[next_bank].state = FREE;
  closed_by_limit := closes & !last;
end;
endruleset;


invariant "no stall after a close while the other bank is free"
  closed_with_other_free -> w_ready;

invariant "w_ready stays high while a bank is filling"
  filling -> w_ready;

-- A release is seen by w_ready one edge later, which gives one bubble
invariant "w_ready low only while the next bank is busy or was freed at the last edge"
  (!w_ready & !filling & banks[next_bank].state = FREE) -> freed[next_bank];

invariant "top and source agree on the beat count"
  filling -> beats = source_beats;

invariant "at most one bank is filling"
  !(banks[0].state = FILLING & banks[1].state = FILLING);

liveness "the input can always resume"
  w_ready;

liveness "the replay can always finish"
  !sequencer_busy & queue_count = 0;

cover "one-beat batches back to back"
  exists i: bank_t do banks[i].state = CLOSING & banks[i].timer = FULL_DELAY end &
  exists i: bank_t do banks[i].state = CLOSING & banks[i].timer = FULL_DELAY - 1 end;

cover "batch closed by its beat limit"
  closed_by_limit;

cover "stall for a busy bank"
  !w_ready & !filling & banks[next_bank].state != FREE & queue_count > 0;

cover "bank refilled while its batch is still replayed"
  RELEASE_RULE = RULE_REV_A |
  (sequencer_busy & sequencer_released & banks[sequencer_bank].state != FREE);
