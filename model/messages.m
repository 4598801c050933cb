-- Retransmit protocol of the recovery engine, at the level of its messages

const
  SLOTS: 2;
  CHILDREN: 2;
  EPOCHS: 2;
  BEATS: 2;
  ROWS: 4;
  TICKS: 8;
  HALF_RANGE: 4;
  SCRUB_LAG: 2;
  PENDING_MAX: 1;
  MERGE_DEPTH: 2;
  QUEUE_DEPTH: 1;

  INITIAL_DELAY: 1;
  RETRY_INTERVAL: 2;
  ATTEMPT_LIMIT: 1;
  EXPIRY_LIMIT: 2;
  BACKOFF_BASE: 1;
  BACKOFF_CAP: 1;

  -- Fault switch for make model-faults, 0 for the design as specified.
  -- 1 single in-flight flag instead of a count
  -- 2 attempt limit tested after the NACK instead of before
  -- 3 held requests count as attempts
  -- 4 no backoff scrub
  -- 5 epoch reused while something of the older park is still out
  -- 6 walk handles a taken slot without checking it again
  FAULT: 0;

type
  SlotId: 0..SLOTS-1;
  ChildId: 0..CHILDREN-1;
  Epoch: 0..EPOCHS-1;
  Beat: 0..BEATS-1;
  Tick: 0..TICKS-1;
  Distance: 0..ROWS-1;

  SlotState: enum { FREE, PARKED, CLOSING, DRAINING };

  SlotEntry: record
    state: SlotState;
    bitmap: array [ChildId] of boolean;
    attempts: 0..ATTEMPT_LIMIT;
    expiries: 0..EXPIRY_LIMIT;
    due: Distance;
    inflight: 0..CHILDREN;
    abandoned: boolean;
    marked: boolean;

    -- checking only
    missing: array [ChildId] of boolean;
    merged: array [ChildId] of 0..BEATS;
    torn: array [ChildId] of boolean;
    nacked: boolean;
    window: boolean;
  end;

  MergeKind: enum { MERGE, ABORT };

  MergeEntry: record
    kind: MergeKind;
    slot: SlotId;
    child: ChildId;
    beat: Beat;
  end;

  Expiry: record
    active: boolean;
    slot: SlotId;
    snapshot: array [ChildId] of boolean;
    epoch: Epoch;
    current: boolean;
    next: 0..CHILDREN;
    issued: boolean;
  end;

  Packet: record
    active: boolean;
    slot: SlotId;
    child: ChildId;
    beat: Beat;
    accepted: boolean;
  end;

  Backoff: record
    hold_valid: boolean;
    hold: Tick;
    level_valid: boolean;
    level: 0..BACKOFF_CAP;
    passed: boolean;
  end;

  Nack: record
    slot: SlotId;
    child: ChildId;
    epoch: Epoch;
    current: boolean;
  end;

  Message: record
    present: boolean;
    epoch: Epoch;
    current: boolean;
  end;

-- Time and epochs are kept relative. A hold is the number of ticks from
-- now to its hold-until tick, a due row the number of rows from the
-- walker's current row, and an epoch the number of parks of its slot since
-- the latest one (modulo EPOCHS, so the latest park has epoch 0). States
-- that differ only by a shift of the tick counter or of a slot's epochs are
-- then one state, and every modular compare answers as it would with
-- absolute values.
var
  slot: array [SlotId] of SlotEntry;
  taken: array [SlotId] of boolean;
  expiry: Expiry;
  pending: 0..PENDING_MAX;
  merge: array [0..MERGE_DEPTH-1] of MergeEntry;
  merge_count: 0..MERGE_DEPTH;
  port: Packet;
  backoff: array [ChildId] of Backoff;
  queue: array [0..QUEUE_DEPTH-1] of Nack;
  queue_count: 0..QUEUE_DEPTH;
  fabric: array [SlotId] of array [ChildId] of Message;

-- Functions

function held(c: ChildId): boolean;
begin
  if !backoff[c].hold_valid then
    return false;
  end;
  return backoff[c].hold >= 1 & backoff[c].hold <= HALF_RANGE - 1;
end;

function bitmap_empty(s: SlotId): boolean;
begin
  return forall c: ChildId do !slot[s].bitmap[c] end;
end;

function next_child(from: 0..CHILDREN): 0..CHILDREN;
var c: 0..CHILDREN;
begin
  c := from;
  while c < CHILDREN & !expiry.snapshot[c] do
    c := c + 1;
  end;
  return c;
end;

function packets_merging(s: SlotId): 0..CHILDREN + 1;
var n: 0..CHILDREN + 1;
begin
  n := 0;
  for i: 0..MERGE_DEPTH-1 do
    if i < merge_count & merge[i].slot = s then
      if merge[i].kind = ABORT | merge[i].beat = BEATS - 1 then
        n := n + 1;
      end;
    end;
  end;
  if port.active & port.slot = s & port.accepted then
    n := n + 1;
  end;
  return n;
end;

-- A beat that cuts an accepted retransmit sends an abort marker first, and
-- both need room in the merge pipeline.
function room_to_start(beat: boolean): boolean;
var need: 0..2;
begin
  need := 0;
  if port.active & port.accepted then
    need := 1;
  end;
  if beat then
    need := need + 1;
  end;
  return merge_count + need <= MERGE_DEPTH;
end;

function stale_epoch(s: SlotId; e: Epoch): boolean;
begin
  return exists c: ChildId do fabric[s][c].present & fabric[s][c].epoch = e end
    | exists i: 0..QUEUE_DEPTH-1 do
        i < queue_count & queue[i].slot = s & queue[i].epoch = e
      end
    | (expiry.active & expiry.slot = s & expiry.epoch = e);
end;

procedure clear_slot(s: SlotId);
begin
  slot[s].state := FREE;
  undefine slot[s].bitmap;
  undefine slot[s].attempts;
  undefine slot[s].expiries;
  undefine slot[s].due;
  undefine slot[s].inflight;
  undefine slot[s].abandoned;
  undefine slot[s].marked;
  undefine slot[s].missing;
  undefine slot[s].merged;
  undefine slot[s].torn;
  undefine slot[s].nacked;
  undefine slot[s].window;
end;

-- Whatever is still out for a park turns stale when its slot is freed.
procedure retire_park(s: SlotId);
begin
  for c: ChildId do
    if fabric[s][c].present then
      fabric[s][c].current := false;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].slot = s then
      queue[i].current := false;
    end;
  end;
  if expiry.active & expiry.slot = s then
    expiry.current := false;
  end;
end;

procedure clear_backoff(c: ChildId);
begin
  backoff[c].hold_valid := false;
  undefine backoff[c].hold;
  undefine backoff[c].passed;
  backoff[c].level_valid := false;
  undefine backoff[c].level;
end;

procedure push_merge(kind: MergeKind; beat: Beat);
begin
  assert merge_count < MERGE_DEPTH "merge pipeline overflow";
  merge[merge_count].kind := kind;
  merge[merge_count].slot := port.slot;
  merge[merge_count].child := port.child;
  if kind = MERGE then
    merge[merge_count].beat := beat;
  else
    undefine merge[merge_count].beat;
  end;
  merge_count := merge_count + 1;
end;

procedure abandon(s: SlotId);
begin
  if slot[s].attempts >= ATTEMPT_LIMIT then
    assert slot[s].nacked "slot abandoned at its attempt limit without a NACK";
    assert !slot[s].window "slot abandoned before its last NACK had a retry interval";
  end;
  slot[s].state := DRAINING;
  slot[s].abandoned := true;
end;

-- The packet under way on the port ends early. The top forwards an abort
-- marker behind the beats it has already sent.
procedure cut_port();
begin
  if port.active & port.accepted then
    push_merge(ABORT, 0);
  end;
  undefine port;
  port.active := false;
end;

-- A new park takes epoch 0 of its slot, and everything older moves one on.
procedure renumber_epochs(s: SlotId);
begin
  for c: ChildId do
    if fabric[s][c].present then
      fabric[s][c].epoch := (fabric[s][c].epoch + 1) % EPOCHS;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].slot = s then
      queue[i].epoch := (queue[i].epoch + 1) % EPOCHS;
    end;
  end;
  if expiry.active & expiry.slot = s then
    expiry.epoch := (expiry.epoch + 1) % EPOCHS;
  end;
end;

procedure end_port();
begin
  undefine port;
  port.active := false;
end;

-- Top answers one request, held or issued, from the child's backoff.
procedure request(c: ChildId);
var s: SlotId;
    level: 0..BACKOFF_CAP;
begin
  if held(c) then
    return;
  end;
  s := expiry.slot;

  if backoff[c].level_valid then
    level := backoff[c].level;
  else
    level := 0;
  end;
  backoff[c].hold := BACKOFF_BASE * (1 << level);
  backoff[c].hold_valid := true;
  backoff[c].passed := false;
  if level < BACKOFF_CAP then
    backoff[c].level := level + 1;
  else
    backoff[c].level := BACKOFF_CAP;
  end;
  backoff[c].level_valid := true;

  queue[queue_count].slot := s;
  queue[queue_count].child := c;
  queue[queue_count].epoch := expiry.epoch;
  queue[queue_count].current := expiry.current;
  queue_count := queue_count + 1;

  expiry.issued := true;
  if expiry.current then
    slot[s].nacked := true;
    slot[s].window := true;
  end;
end;

procedure end_expiry();
var s: SlotId;
begin
  s := expiry.slot;
  if slot[s].state = PARKED & slot[s].marked then
    if expiry.issued | FAULT = 3 then
      slot[s].attempts := slot[s].attempts + 1;
    end;
    slot[s].due := RETRY_INTERVAL;
    slot[s].marked := false;
    if FAULT = 2 & slot[s].attempts >= ATTEMPT_LIMIT then
      abandon(s);
    end;
  end;
  undefine expiry;
  expiry.active := false;
end;

-- Start state

startstate
begin
  for s: SlotId do
    clear_slot(s);
    taken[s] := false;
    for c: ChildId do
      undefine fabric[s][c];
      fabric[s][c].present := false;
    end;
  end;
  undefine expiry;
  expiry.active := false;
  pending := 0;
  undefine merge;
  merge_count := 0;
  undefine port;
  port.active := false;
  for c: ChildId do
    clear_backoff(c);
  end;
  undefine queue;
  queue_count := 0;
end;

-- Parks

-- A park's header and data beats are taken as one step, because nothing
-- else reaches a slot while it is being filled. A park cut after its
-- header is withdrawn but has used up its epoch.
--
-- The reduction tree gives a slot a new epoch for every park. It must not
-- reuse one while anything of an older park with that epoch is still out,
-- because the engine cannot tell the two apart (fault 5 shows it). Child 1
-- is the shared one, and slot 1 misses only child 1.
ruleset s: SlotId; b0: boolean; b1: boolean; whole: boolean do
  rule "park"
    (s = 0 | (!b0 & b1))
    & room_to_start(false)
    & (FAULT = 5 | slot[s].state != FREE | !stale_epoch(s, EPOCHS - 1))
  ==>
  begin
    cut_port();

    -- a park to a busy slot is dropped with its data beats
    if slot[s].state = FREE then
      renumber_epochs(s);
      if whole then
        slot[s].bitmap[0] := b0;
        slot[s].bitmap[1] := b1;
        slot[s].missing := slot[s].bitmap;
        slot[s].attempts := 0;
        slot[s].expiries := 0;
        slot[s].inflight := 0;
        slot[s].abandoned := false;
        slot[s].marked := false;
        for c: ChildId do
          slot[s].merged[c] := 0;
          slot[s].torn[c] := false;
        end;
        slot[s].nacked := false;
        slot[s].window := false;
        if bitmap_empty(s) then
          slot[s].state := CLOSING;
        else
          slot[s].state := PARKED;
          slot[s].due := INITIAL_DELAY;
        end;
      end;
    end;
  end;
end;

-- Retransmits

ruleset s: SlotId; c: ChildId do
  rule "retransmit lost"
    fabric[s][c].present
  ==>
  begin
    undefine fabric[s][c];
    fabric[s][c].present := false;
  end;

  rule "retransmit beat 0"
    fabric[s][c].present & room_to_start(true)
  ==>
  var epoch: Epoch;
      current: boolean;
  begin
    cut_port();
    port.active := true;
    port.slot := s;
    port.child := c;
    port.beat := 0;
    port.accepted := false;
    epoch := fabric[s][c].epoch;
    current := fabric[s][c].current;
    undefine fabric[s][c];
    fabric[s][c].present := false;

    switch slot[s].state
    case FREE, CLOSING, DRAINING:
    case PARKED:
      if epoch = 0 & slot[s].bitmap[c] then
        assert current "ownership: a retransmit of an earlier park is accepted";
        port.accepted := true;
        slot[s].bitmap[c] := false;
        if FAULT = 1 then
          slot[s].inflight := 1;
        else
          slot[s].inflight := slot[s].inflight + 1;
        end;
        if bitmap_empty(s) then
          slot[s].state := CLOSING;
          slot[s].marked := false;
        end;
        clear_backoff(c);
        push_merge(MERGE, 0);
      end;
    else
      error "retransmit beat 0: unexpected slot state";
    end;
  end;
end;

rule "retransmit next beat"
  port.active
  & (!port.accepted | merge_count < MERGE_DEPTH)
==>
var beat: Beat;
begin
  beat := port.beat + 1;
  if port.accepted then
    push_merge(MERGE, beat);
  end;
  if beat = BEATS - 1 then
    end_port();
  else
    port.beat := beat;
  end;
end;

rule "stray beat cuts the packet"
  port.active & room_to_start(false)
==>
begin
  cut_port();
end;

-- Merge pipeline

rule "merge write retires"
  merge_count > 0
==>
var head: MergeEntry;
    s: SlotId;
    c: ChildId;
begin
  head := merge[0];
  for i: 0..MERGE_DEPTH-2 do
    merge[i] := merge[i + 1];
  end;
  undefine merge[MERGE_DEPTH - 1];
  merge_count := merge_count - 1;
  s := head.slot;
  c := head.child;

  if !(slot[s].state = PARKED | slot[s].state = CLOSING) then
    error "merge write: slot neither parked nor closing";
  end;

  switch head.kind
  case MERGE:
    assert slot[s].missing[c] "data: merge from a child that was not missing";
    assert slot[s].merged[c] = head.beat "data: beat merged twice or out of order";
    slot[s].merged[c] := slot[s].merged[c] + 1;
    if head.beat = BEATS - 1 then
      if FAULT = 1 then
        slot[s].inflight := 0;
      else
        slot[s].inflight := slot[s].inflight - 1;
      end;
    end;
  case ABORT:
    slot[s].torn[c] := true;
    slot[s].abandoned := true;
    if slot[s].state = PARKED then
      slot[s].state := CLOSING;
      slot[s].marked := false;
    end;
    if FAULT = 1 then
      slot[s].inflight := 0;
    else
      slot[s].inflight := slot[s].inflight - 1;
    end;
  end;
end;

-- Ticks, backoff and scrub

-- The scrub reaches every child long before a passed hold could wrap into
-- the held half of the range. The model forces it SCRUB_LAG ticks after the
-- hold passed and lets it come earlier.
rule "tick"
  pending < PENDING_MAX
==>
begin
  pending := pending + 1;

  for c: ChildId do
    if backoff[c].hold_valid then
      backoff[c].hold := (backoff[c].hold + TICKS - 1) % TICKS;
      if FAULT != 4 & backoff[c].hold = TICKS - SCRUB_LAG then
        backoff[c].hold_valid := false;
        undefine backoff[c].hold;
        undefine backoff[c].passed;
      elsif !held(c) then
        backoff[c].passed := true;
      else
        assert !backoff[c].passed "backoff: a passed hold reads as held again";
      end;
    end;
  end;
end;

ruleset c: ChildId do
  rule "scrub"
    FAULT != 4 & backoff[c].hold_valid & !held(c)
  ==>
  begin
    backoff[c].hold_valid := false;
    undefine backoff[c].hold;
    undefine backoff[c].passed;
  end;
end;

-- Wheel walk and expiry

rule "walk row"
  pending > 0 & !expiry.active & forall s: SlotId do !taken[s] end
==>
begin
  pending := pending - 1;
  for s: SlotId do
    if slot[s].state = PARKED then
      slot[s].due := (slot[s].due + ROWS - 1) % ROWS;
      if slot[s].due = 0 then
        taken[s] := true;
      end;
    end;
  end;
end;

-- The walk handles its slots one at a time, and an expiry holds the next
-- slot back until its last answer. By then a taken slot may have closed,
-- drained or even been parked again, so it is checked once more against
-- the slot table (state PARKED and due in this row) when its turn comes.
ruleset s: SlotId do
  rule "expiry"
    taken[s] & !expiry.active & forall x: SlotId do x >= s | !taken[x] end
  ==>
  begin
    taken[s] := false;

    if FAULT != 6 & !(slot[s].state = PARKED & slot[s].due = 0) then
      return;
    end;
    if slot[s].state != PARKED then
      error "expiry: a slot taken by the walk is no longer parked";
    end;
    if slot[s].due != 0 then
      error "expiry: a slot taken by the walk has been parked again";
    end;

    slot[s].window := false;
    if slot[s].inflight > 0 then
      slot[s].due := 1;
    elsif FAULT != 2 & slot[s].attempts >= ATTEMPT_LIMIT
          | slot[s].expiries >= EXPIRY_LIMIT then
      abandon(s);
    else
      expiry.active := true;
      expiry.slot := s;
      expiry.snapshot := slot[s].bitmap;
      expiry.epoch := 0;
      expiry.current := true;
      expiry.issued := false;
      expiry.next := next_child(0);
      slot[s].expiries := slot[s].expiries + 1;
      slot[s].marked := true;
    end;
  end;
end;

rule "NACK request"
  expiry.active & expiry.next < CHILDREN & queue_count < QUEUE_DEPTH
==>
begin
  request(expiry.next);
  expiry.next := next_child(expiry.next + 1);
end;

rule "last answer"
  expiry.active & expiry.next = CHILDREN
==>
begin
  end_expiry();
end;

rule "NACK out"
  queue_count > 0
==>
var head: Nack;
begin
  head := queue[0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;

  fabric[head.slot][head.child].present := true;
  fabric[head.slot][head.child].epoch := head.epoch;
  fabric[head.slot][head.child].current := head.current;
end;

-- Drain

ruleset s: SlotId do
  rule "close"
    slot[s].state = CLOSING & slot[s].inflight = 0
  ==>
  begin
    slot[s].state := DRAINING;
  end;

  rule "drain"
    slot[s].state = DRAINING
  ==>
  begin
    assert slot[s].inflight = 0 & packets_merging(s) = 0
      "data: drain reads a partial with merges still pending";
    for c: ChildId do
      if slot[s].missing[c] then
        assert slot[s].merged[c] = 0 | slot[s].merged[c] = BEATS | slot[s].torn[c]
          "data: partial holds part of a retransmit that was not cut";
        if !slot[s].abandoned then
          assert slot[s].merged[c] = BEATS & !slot[s].torn[c]
            "data: complete partial lacks a child";
        end;
      else
        assert slot[s].merged[c] = 0 "data: partial holds a child that was not missing";
      end;
    end;
    if slot[s].abandoned then
      assert exists c: ChildId do
               slot[s].missing[c] & (slot[s].merged[c] < BEATS | slot[s].torn[c])
             end
        "data: a complete partial is marked abandoned";
    end;
    clear_slot(s);
    retire_park(s);
  end;
end;

-- Properties

invariant "in-flight count matches the packets still merging"
  FAULT = 1
  | forall s: SlotId do
      slot[s].state = FREE
      | slot[s].inflight = packets_merging(s)
    end;

invariant "a parked slot has missing children"
  forall s: SlotId do
    slot[s].state != PARKED | !bitmap_empty(s)
  end;

-- Rumur checks that from every reachable state some path reaches the
-- condition. One condition for both slots is cheaper than one each, and
-- implies both: every park drains, so none stays parked for ever.
liveness "every park drains" forall s: SlotId do slot[s].state = FREE end;
