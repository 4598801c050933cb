-- Slice pipeline of the recovery engine, cycle by cycle

const
  SLOTS: 2;
  CHILDREN: 2;
  BEATS: 2;
  ROWS: 4;
  PENDING_MAX: 1;
  QUEUE_DEPTH: 2;

  INITIAL_DELAY: 1;
  RETRY_INTERVAL: 2;
  ATTEMPT_LIMIT: 1;
  EXPIRY_LIMIT: 2;

  -- Fault switch for make model-faults, 0 for the design as specified.
  -- 1 single in-flight flag instead of a count
  -- 2 no same-slot bypass on the bitmap
  -- 3 no bypass on the wheel row read
  FAULT: 0;

type
  SlotId: 0..SLOTS-1;
  ChildId: 0..CHILDREN-1;
  Beat: 0..BEATS-1;
  Row: 0..ROWS-1;
  Children: array [ChildId] of boolean;

  SlotState: enum { FREE, PARKED, CLOSING, DRAINING };

  SlotEntry: record
    state: SlotState;
    attempts: 0..ATTEMPT_LIMIT;
    expiries: 0..EXPIRY_LIMIT;
    due: Row;
    inflight: 0..CHILDREN;
    abandoned: boolean;
    marked: boolean;

    -- checking only
    missing: Children;
    accepted: Children;
    merging: 0..CHILDREN;
    nacked: boolean;
  end;

  -- a beat in the ingress register or at the acceptance stage
  BeatKind: enum { PARK, RETRANSMIT };
  Stage: record
    valid: boolean;
    kind: BeatKind;
    slot: SlotId;
    child: ChildId;
    beat: Beat;
    bitmap: Children;
    data: Children;
  end;

  -- a merge on its way through the partial store
  Merge: record
    valid: boolean;
    slot: SlotId;
    child: ChildId;
    beat: Beat;
    data: Children;
  end;

  BitmapWrite: record
    valid: boolean;
    slot: SlotId;
    data: Children;
  end;

  WheelWrite: record
    valid: boolean;
    row: Row;
    slot: SlotId;
    set: boolean;
  end;

  WalkPhase: enum { WALK_IDLE, WALK_READ, WALK_SLOTS, WALK_CLEAR };
  ExpiryPhase: enum { EXP_IDLE, EXP_READ, EXP_DECIDE, EXP_REQUEST, EXP_ANSWER, EXP_END };

var
  slot: array [SlotId] of SlotEntry;
  bitmap: array [SlotId] of Children;
  wheel: array [Row] of array [SlotId] of boolean;
  partial: array [SlotId] of array [Beat] of Children;

  -- ingress and acceptance
  ingress: Stage;
  accept: Stage;
  bitmap_last: BitmapWrite;
  packet_slot: SlotId;
  packet_child: ChildId;
  packet_beat: Beat;
  packet_active: boolean;
  packet_accepted: boolean;

  -- merge pipeline and partial store
  merge_queue: array [0..QUEUE_DEPTH-1] of Merge;
  merge_count: 0..QUEUE_DEPTH;
  merge_add: Merge;
  merge_write: Merge;

  -- wheel walker and expiry
  pending: 0..PENDING_MAX;
  walk: WalkPhase;
  walk_mask: array [SlotId] of boolean;
  wheel_last: WheelWrite;
  wheel_request: WheelWrite;
  expiry_phase: ExpiryPhase;
  expiry_slot: SlotId;
  expiry_snapshot: Children;
  expiry_child: 0..CHILDREN;
  expiry_answers: 0..CHILDREN;
  expiry_issued: boolean;

  -- drain
  drain_active: boolean;
  drain_slot: SlotId;
  drain_beat: Beat;

-- Functions

function empty(bits: Children): boolean;
begin
  return forall c: ChildId do !bits[c] end;
end;

function next_child(from: 0..CHILDREN): 0..CHILDREN;
var c: 0..CHILDREN;
begin
  c := from;
  while c < CHILDREN & !expiry_snapshot[c] do
    c := c + 1;
  end;
  return c;
end;

-- Read port of the bitmap. The macro returns the old word when it is
-- written in the same cycle, so the reader's next stage corrects it from
-- the write that landed at the edge in between.
function bitmap_bypass(s: SlotId; data: Children): Children;
begin
  if FAULT != 2 & bitmap_last.valid & bitmap_last.slot = s then
    return bitmap_last.data;
  end;
  return data;
end;

function write_pending(s: SlotId; b: Beat): boolean;
begin
  return (merge_add.valid & merge_add.slot = s & merge_add.beat = b)
    | (merge_write.valid & merge_write.slot = s & merge_write.beat = b);
end;

-- Ingress credits: a retransmit beat enters only with room for it in the
-- merge queue behind the beats already on their way.
function beats_coming(): 0..2;
var n: 0..2;
begin
  n := 0;
  if ingress.valid & ingress.kind = RETRANSMIT then
    n := n + 1;
  end;
  if accept.valid & accept.kind = RETRANSMIT then
    n := n + 1;
  end;
  return n;
end;

function parking(s: SlotId): boolean;
begin
  return (ingress.valid & ingress.kind = PARK & ingress.slot = s)
    | (accept.valid & accept.kind = PARK & accept.slot = s);
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_merge(var entry: Merge);
begin
  undefine entry;
  entry.valid := false;
end;

procedure free_slot(s: SlotId);
begin
  slot[s].state := FREE;
  undefine slot[s].attempts;
  undefine slot[s].expiries;
  undefine slot[s].due;
  undefine slot[s].inflight;
  undefine slot[s].abandoned;
  undefine slot[s].marked;
  undefine slot[s].missing;
  undefine slot[s].accepted;
  undefine slot[s].merging;
  undefine slot[s].nacked;
end;

procedure abandon(s: SlotId);
begin
  assert slot[s].inflight = 0 "abandoned with a merge in flight";
  if slot[s].attempts >= ATTEMPT_LIMIT then
    assert slot[s].nacked "slot abandoned at its attempt limit without a NACK";
  end;
  slot[s].state := DRAINING;
  slot[s].abandoned := true;
end;

-- Rows are numbered from the walker's current row, which is always row 0.
-- When the walk of the next row starts, the wheel, the due rows and the
-- row fields of the wheel's write registers all move down by one. States
-- that differ only by the position of the walker are then one state.
procedure next_row();
var first: array [SlotId] of boolean;
begin
  first := wheel[0];
  for r: 0..ROWS-2 do
    wheel[r] := wheel[r + 1];
  end;
  wheel[ROWS - 1] := first;
  for s: SlotId do
    if !isundefined(slot[s].due) then
      slot[s].due := (slot[s].due + ROWS - 1) % ROWS;
    end;
  end;
  if wheel_last.valid then
    wheel_last.row := (wheel_last.row + ROWS - 1) % ROWS;
  end;
  if wheel_request.valid then
    wheel_request.row := (wheel_request.row + ROWS - 1) % ROWS;
  end;
end;

procedure merge_done(s: SlotId);
begin
  if FAULT = 1 then
    slot[s].inflight := 0;
  else
    slot[s].inflight := slot[s].inflight - 1;
  end;
end;

-- Start state

startstate
begin
  for s: SlotId do
    free_slot(s);
    for c: ChildId do
      bitmap[s][c] := false;
    end;
    for b: Beat do
      for c: ChildId do
        partial[s][b][c] := false;
      end;
    end;
  end;
  for r: Row do
    for s: SlotId do
      wheel[r][s] := false;
    end;
  end;
  clear_stage(ingress);
  clear_stage(accept);
  undefine bitmap_last;
  bitmap_last.valid := false;
  undefine packet_slot;
  undefine packet_child;
  undefine packet_beat;
  packet_active := false;
  undefine packet_accepted;
  undefine merge_queue;
  merge_count := 0;
  clear_merge(merge_add);
  clear_merge(merge_write);
  pending := 0;
  walk := WALK_IDLE;
  undefine walk_mask;
  undefine wheel_last;
  wheel_last.valid := false;
  undefine wheel_request;
  wheel_request.valid := false;
  expiry_phase := EXP_IDLE;
  undefine expiry_slot;
  undefine expiry_snapshot;
  undefine expiry_child;
  undefine expiry_answers;
  undefine expiry_issued;
  drain_active := false;
  undefine drain_slot;
  undefine drain_beat;
end;

-- One clock cycle. The inputs are the beat on the ingress port (none,
-- park of slot s missing child 1 or both, beat 0 of a retransmit of slot s
-- from child c, or the next beat of the packet under way), a tick pulse
-- and an answer (issued or held) to the oldest NACK request. The top takes
-- a request in the cycle it is made. Child 1 is shared, and slot 1 misses only child 1.
-- Retransmits go to slots that are not FREE or are being parked, because
-- one to a FREE slot is dropped like a late one.

ruleset input: 0..3; s: SlotId; c: ChildId; tick: boolean; answer: 0..2 do
  rule "cycle"
    (input = 0 -> (s = 0 & c = 0))
    & (input = 1 -> (!packet_active & slot[s].state = FREE & (s = 0 | c = 1)))
    & (input = 2 -> (!packet_active & (slot[s].state != FREE | parking(s)) & (s = 0 | c = 1)))
    & (input = 3 -> (packet_active & s = 0 & c = 0))
    & (input >= 2 -> merge_count + beats_coming() < QUEUE_DEPTH)
    & (tick -> pending < PENDING_MAX)
    & (answer != 0 -> expiry_phase = EXP_ANSWER & expiry_answers > 0)
  ==>
  var read_partial: Children;
      bitmap_read: Children;
      bitmap_read_valid: boolean;
      expiry_reads: boolean;
      wheel_write: WheelWrite;
      bitmap_write: BitmapWrite;
      port_busy: boolean;
      x: SlotId;
      park_done: boolean;
      park_slot: SlotId;
      head: Merge;
      advance: boolean;
  begin
    advance := false;
    undefine bitmap_write;
    bitmap_write.valid := false;
    undefine wheel_write;
    wheel_write.valid := false;
    port_busy := false;
    park_done := false;

    -- Partial store: merge write first, then drain read, then merge read
    if merge_write.valid then
      port_busy := true;
      x := merge_write.slot;
      partial[x][merge_write.beat] := merge_write.data;
      if merge_write.beat = BEATS - 1 then
        merge_done(x);
        slot[x].merging := slot[x].merging - 1;
      end;
    end;
    merge_write := merge_add;
    clear_merge(merge_add);

    if !port_busy & drain_active then
      port_busy := true;
      x := drain_slot;
      assert !write_pending(x, drain_beat) & slot[x].merging = 0
        "torn partial: drain reads a beat whose merge has not landed";
      for cc: ChildId do
        assert partial[x][drain_beat][cc] = slot[x].accepted[cc]
          "data: partial out differs from the merged children";
      end;
      if drain_beat = BEATS - 1 then
        if !slot[x].abandoned then
          assert slot[x].accepted = slot[x].missing "data: complete partial lacks a child";
        else
          assert slot[x].accepted != slot[x].missing "data: a complete partial is marked abandoned";
        end;
        free_slot(x);
        drain_active := false;
        undefine drain_slot;
        undefine drain_beat;
      else
        drain_beat := drain_beat + 1;
      end;
    end;

    if !port_busy & merge_count > 0 then
      head := merge_queue[0];
      if !write_pending(head.slot, head.beat) then
        port_busy := true;
        read_partial := partial[head.slot][head.beat];
        merge_add := head;
        merge_add.data := read_partial;
        merge_add.data[head.child] := true;
        for i: 0..QUEUE_DEPTH-2 do
          merge_queue[i] := merge_queue[i + 1];
        end;
        undefine merge_queue[QUEUE_DEPTH - 1];
        merge_count := merge_count - 1;
      end;
    end;

    -- Drain start, one slot at a time
    if !drain_active then
      for y: SlotId do
        if !drain_active & slot[y].state = CLOSING & slot[y].inflight = 0 then
          slot[y].state := DRAINING;
        end;
        if !drain_active & slot[y].state = DRAINING then
          drain_active := true;
          drain_slot := y;
          drain_beat := 0;
        end;
      end;
    end;

    -- Bitmap read port: the acceptance of a beat 0 wins over the expiry
    expiry_reads := expiry_phase = EXP_READ
      & !(ingress.valid & ingress.kind = RETRANSMIT & ingress.beat = 0);
    bitmap_read_valid := false;
    if ingress.valid & ingress.kind = RETRANSMIT & ingress.beat = 0 then
      bitmap_read := bitmap[ingress.slot];
      bitmap_read_valid := true;
    elsif expiry_reads then
      bitmap_read := bitmap[expiry_slot];
      bitmap_read_valid := true;
    end;

    -- Expiry decision, ahead of an acceptance of the same cycle
    switch expiry_phase
    case EXP_IDLE:
    case EXP_READ:
      if expiry_reads then
        expiry_snapshot := bitmap_read;
        expiry_phase := EXP_DECIDE;
      end;
    case EXP_DECIDE:
      x := expiry_slot;
      expiry_snapshot := bitmap_bypass(x, expiry_snapshot);
      if slot[x].inflight > 0 then
        slot[x].due := 1;
        wheel_request.valid := true;
        wheel_request.row := slot[x].due;
        wheel_request.slot := x;
        wheel_request.set := true;
        expiry_phase := EXP_END;
      elsif slot[x].attempts >= ATTEMPT_LIMIT | slot[x].expiries >= EXPIRY_LIMIT then
        abandon(x);
        expiry_phase := EXP_END;
      else
        slot[x].expiries := slot[x].expiries + 1;
        slot[x].marked := true;
        expiry_issued := false;
        expiry_answers := 0;
        expiry_child := next_child(0);
        expiry_phase := EXP_REQUEST;
      end;
    case EXP_REQUEST:
      expiry_answers := expiry_answers + 1;
      expiry_child := next_child(expiry_child + 1);
      if expiry_child = CHILDREN then
        expiry_phase := EXP_ANSWER;
      end;
    case EXP_ANSWER:
      if answer != 0 then
        expiry_answers := expiry_answers - 1;
        if answer = 1 then
          expiry_issued := true;
          if slot[expiry_slot].state = PARKED & slot[expiry_slot].marked then
            slot[expiry_slot].nacked := true;
          end;
        end;
        if expiry_answers = 0 then
          x := expiry_slot;
          if slot[x].state = PARKED & slot[x].marked then
            if expiry_issued then
              slot[x].attempts := slot[x].attempts + 1;
            end;
            slot[x].due := RETRY_INTERVAL;
            slot[x].marked := false;
            wheel_request.valid := true;
            wheel_request.row := slot[x].due;
            wheel_request.slot := x;
            wheel_request.set := true;
          end;
          expiry_phase := EXP_END;
        end;
      end;
    case EXP_END:
    end;

    -- Acceptance: bitmap read data with the same-slot bypass, slot table live
    if accept.valid then
      x := accept.slot;
      switch accept.kind
      case PARK:
        if slot[x].state = FREE then
          bitmap_write.valid := true;
          bitmap_write.slot := x;
          bitmap_write.data := accept.bitmap;
          park_done := true;
          park_slot := x;
        end;
      case RETRANSMIT:
        if accept.beat = 0 then
          accept.data := bitmap_bypass(x, accept.data);
          packet_accepted := slot[x].state = PARKED & accept.data[accept.child];
          if packet_accepted then
            accept.data[accept.child] := false;
            bitmap_write.valid := true;
            bitmap_write.slot := x;
            bitmap_write.data := accept.data;
            slot[x].accepted[accept.child] := true;
            slot[x].merging := slot[x].merging + 1;
            if FAULT = 1 then
              slot[x].inflight := 1;
            else
              slot[x].inflight := slot[x].inflight + 1;
            end;
            if empty(accept.data) & slot[x].state = PARKED then
              slot[x].state := CLOSING;
              slot[x].marked := false;
            end;
          end;
        end;
        if packet_accepted then
          merge_queue[merge_count].valid := true;
          merge_queue[merge_count].slot := x;
          merge_queue[merge_count].child := accept.child;
          merge_queue[merge_count].beat := accept.beat;
          undefine merge_queue[merge_count].data;
          merge_count := merge_count + 1;
        end;
        if accept.beat = BEATS - 1 then
          undefine packet_accepted;
        end;
      end;
    end;

    -- Ingress register to acceptance
    accept := ingress;
    if ingress.valid & ingress.kind = RETRANSMIT & ingress.beat = 0 then
      accept.data := bitmap_read;
    end;
    clear_stage(ingress);

    -- Park completes: slot table and wheel schedule at the current row
    if park_done then
      x := park_slot;
      slot[x].state := PARKED;
      slot[x].attempts := 0;
      slot[x].expiries := 0;
      slot[x].inflight := 0;
      slot[x].abandoned := false;
      slot[x].marked := false;
      slot[x].missing := bitmap_write.data;
      for cc: ChildId do
        slot[x].accepted[cc] := false;
      end;
      slot[x].merging := 0;
      slot[x].nacked := false;
      slot[x].due := INITIAL_DELAY;
      for b: Beat do
        for cc: ChildId do
          partial[x][b][cc] := false;
        end;
      end;
      wheel_write.valid := true;
      wheel_write.row := slot[x].due;
      wheel_write.slot := x;
      wheel_write.set := true;
    end;

    -- Walker: the tick's walk reads the next row at once. Its data comes
    -- back a cycle later and misses a schedule written to that row at the
    -- edge in between, which the bypass adds back.
    switch walk
    case WALK_IDLE:
      if pending > 0 then
        pending := pending - 1;
        advance := true;
        walk_mask := wheel[1];
        walk := WALK_READ;
      end;
    case WALK_READ:
      for y: SlotId do
        if FAULT != 3 & wheel_last.valid & wheel_last.row = 0 & wheel_last.slot = y then
          walk_mask[y] := wheel_last.set;
        end;
        walk_mask[y] := walk_mask[y] & slot[y].state = PARKED & slot[y].due = 0;
      end;
      walk := WALK_SLOTS;
    case WALK_SLOTS:
      if expiry_phase = EXP_END then
        expiry_phase := EXP_IDLE;
        undefine expiry_slot;
        undefine expiry_snapshot;
        undefine expiry_child;
        undefine expiry_answers;
        undefine expiry_issued;
      end;
      if expiry_phase = EXP_IDLE & !wheel_request.valid then
        if exists y: SlotId do walk_mask[y] end then
          x := 0;
          while !walk_mask[x] do
            x := x + 1;
          end;
          walk_mask[x] := false;
          -- a taken slot that closed, drained or was parked again since
          -- the row read is passed over
          if slot[x].state = PARKED & slot[x].due = 0 then
            expiry_slot := x;
            expiry_phase := EXP_READ;
          end;
        else
          undefine walk_mask;
          walk := WALK_CLEAR;
        end;
      end;
    case WALK_CLEAR:
    end;

    -- Wheel write port: a park's schedule, then the walker's own writes
    if !wheel_write.valid & wheel_request.valid then
      wheel_write := wheel_request;
      undefine wheel_request;
      wheel_request.valid := false;
    end;
    if !wheel_write.valid & walk = WALK_CLEAR then
      for y: SlotId do
        wheel[0][y] := false;
      end;
      walk := WALK_IDLE;
    end;
    if wheel_write.valid then
      wheel[wheel_write.row][wheel_write.slot] := wheel_write.set;
    end;
    wheel_last := wheel_write;

    -- Bitmap write port
    if bitmap_write.valid then
      bitmap[bitmap_write.slot] := bitmap_write.data;
    end;
    bitmap_last := bitmap_write;

    if advance then
      next_row();
    end;

    -- Tick pulse
    if tick then
      pending := pending + 1;
    end;

    -- Port beat into the ingress register
    switch input
    case 0:
    case 1:
      ingress.valid := true;
      ingress.kind := PARK;
      ingress.slot := s;
      ingress.bitmap[0] := c = 0;
      ingress.bitmap[1] := true;
    case 2:
      ingress.valid := true;
      ingress.kind := RETRANSMIT;
      ingress.slot := s;
      ingress.child := c;
      ingress.beat := 0;
      packet_active := BEATS > 1;
      packet_slot := s;
      packet_child := c;
      packet_beat := 0;
    case 3:
      ingress.valid := true;
      ingress.kind := RETRANSMIT;
      ingress.slot := packet_slot;
      ingress.child := packet_child;
      ingress.beat := packet_beat + 1;
      if packet_beat + 1 = BEATS - 1 then
        packet_active := false;
        undefine packet_slot;
        undefine packet_child;
        undefine packet_beat;
      else
        packet_beat := packet_beat + 1;
      end;
    end;
    if !packet_active then
      undefine packet_slot;
      undefine packet_child;
      undefine packet_beat;
    end;
  end;
end;

-- Properties

invariant "a parked slot waits in its due row of the wheel"
  forall s: SlotId do
    slot[s].state != PARKED | slot[s].marked
    | wheel[slot[s].due][s]
    | (wheel_request.valid & wheel_request.slot = s)
    | (expiry_phase != EXP_IDLE & expiry_slot = s)
    | (walk != WALK_IDLE & walk != WALK_CLEAR & slot[s].due = 0)
  end;

invariant "a parked slot has missing children"
  forall s: SlotId do
    slot[s].state != PARKED | !empty(bitmap[s]) | (bitmap_last.valid & bitmap_last.slot = s)
  end;

ruleset s: SlotId do
  liveness "no slot stays parked" slot[s].state != PARKED;
end;
