-- SIZES
-- Cut down to run in minutes: one block in flight per lane, io TLPs without payload
-- and two epoch or TLP numbers per load.
const
  CONTEXTS: 3;
  NUMBERS: 2;           -- epoch or TLP numbers per load of a context
  LENGTH_MIN: 2;        -- CM_EPOCH_LEN range, scaled from 16 to 128
  LENGTH_MAX: 3;
  TAG_BEAT: 2;          -- a tag leaves before this data beat of the next epoch
  IO_LENGTH_MAX: 0;     -- io_in_len range, scaled from 16
  LANES: 2;
  LANE_DEPTH: 1;
  WINDOW: 2;            -- cache-mem data blocks buffered, scaled from 48
  J0_SLOTS: 2;
  IO_SLOTS: 1;          -- io credits
  HOLD: 1;              -- io TLPs in the hold buffer
  EPOCH_QUEUE: 3;       -- issued cache-mem epochs not yet folded

  -- the top waits for its cache-mem blocks to leave the lanes before the switch
  FLUSH_WAITS_FOR_LANES: true;
  -- the MAC starts no epoch while a forced rekey is in progress
  FORCE_HOLDS_ACTIVATION: true;
  -- the top closes an epoch early only after the previous tag has left
  CLOSE_WAITS_FOR_TAG: true;

type
  ContextId: scalarset(CONTEXTS);
  Number: 0..NUMBERS-1;
  NumberCount: 0..NUMBERS;
  Counter: 1..LENGTH_MAX+1;
  Length: 0..LENGTH_MAX;
  EpochLength: LENGTH_MIN..LENGTH_MAX;
  IoLength: 0..IO_LENGTH_MAX;
  LaneId: 0..LANES-1;
  LaneCount: 0..LANE_DEPTH;
  Address: 0..WINDOW-1;
  StreamKind: enum { CM, IO };
  Region: enum { DATA, J0, IOREGION };
  ContextState: enum { UNLOADED, LOADED, USED };
  SlotState: enum { FREE, RESERVED, WRITTEN };
  TlpState: enum { WAITING, ISSUED, DROPPED };

  Block: record
    stream: StreamKind;
    context: ContextId;
    number: Number;
    counter: Counter;
    last: boolean;
  end;

  Slot: record
    state: SlotState;
    block: Block;
  end;

  Entry: record
    block: Block;
    region: Region;
    address: Address;
  end;

  Lane: record
    count: LaneCount;
    entries: array [0..LANE_DEPTH-1] of Entry;
  end;

  ContextRef: record
    valid: boolean;
    id: ContextId;
  end;

  EpochRecord: record
    context: ContextId;
    number: Number;
    beats: Length;
  end;

  Tlp: record
    state: TlpState;
    length: IoLength;
    context: ContextId;
    number: Number;
  end;

  Issued: record
    valid: boolean;
    stream: StreamKind;
    number: Number;
    counter: Counter;
  end;

var
  -- MAC partition: contexts and streams
  context: array [ContextId] of ContextState;
  cm_active: ContextRef;
  cm_pending: ContextRef;
  cm_number: NumberCount;
  cm_force: boolean;
  cm_present: boolean;
  cm_present_context: ContextId;
  cm_present_number: Number;
  io_active: ContextRef;
  io_pending: ContextRef;
  io_number: NumberCount;

  -- MAC partition: folds
  epoch_count: 0..EPOCH_QUEUE;
  epochs: array [0..EPOCH_QUEUE-1] of EpochRecord;
  cm_result_valid: boolean;
  cm_result: EpochRecord;
  io_fold_open: boolean;
  io_fold: EpochRecord;
  io_result_valid: boolean;
  io_result: EpochRecord;

  -- register side
  epoch_length: EpochLength;

  -- scheduler
  issue_counter: Counter;
  issue_length: EpochLength;
  epoch_done: boolean;
  forcing: boolean;
  io_issuing: boolean;
  io_issue_counter: Counter;
  io_issue_slot: 0..HOLD-1;

  -- lanes and buffers
  lanes: array [LaneId] of Lane;
  window: array [Address] of Slot;
  window_write: Address;
  window_read: Address;
  j0_slots: array [0..J0_SLOTS-1] of Slot;
  j0_write: 0..J0_SLOTS-1;
  j0_read: 0..J0_SLOTS-1;
  io_slots: array [0..IO_SLOTS-1] of Slot;
  io_write: 0..IO_SLOTS-1;
  io_read: 0..IO_SLOTS-1;

  -- egress
  epoch_beats: Length;
  tag_pending: boolean;
  tag_beats: Length;
  hold_count: 0..HOLD;
  hold: array [0..HOLD-1] of Tlp;
  io_header_done: boolean;
  io_beats: IoLength;
  io_j0_valid: boolean;
  io_j0: Block;

  -- checks
  issued: array [ContextId] of Issued;
  order_valid: boolean;
  order_last: Block;
  order_forced: boolean;

-- HELPERS

function ring_next(value: 0..WINDOW-1; size: 1..WINDOW): 0..WINDOW-1;
begin
  if value + 1 = size then
    return 0;
  end;
  return value + 1;
end;

function in_use(c: ContextId): boolean;
begin
  return (cm_active.valid & cm_active.id = c) | (cm_pending.valid & cm_pending.id = c)
       | (io_active.valid & io_active.id = c) | (io_pending.valid & io_pending.id = c);
end;

function cm_blocks_in_lanes(): boolean;
begin
  for l: LaneId do
    for i: 0..LANE_DEPTH-1 do
      if i < lanes[l].count & lanes[l].entries[i].block.stream = CM then
        return true;
      end;
    end;
  end;
  return false;
end;

function lane_has_room(l: LaneId): boolean;
begin
  return lanes[l].count < LANE_DEPTH;
end;

procedure clear_ref(var r: ContextRef);
begin
  r.valid := false;
  undefine r.id;
end;

procedure set_ref(var r: ContextRef; c: ContextId);
begin
  r.valid := true;
  r.id := c;
end;

procedure free_slot(var s: Slot);
begin
  s.state := FREE;
  undefine s.block;
end;

procedure forget_issues(c: ContextId);
begin
  issued[c].valid := false;
  undefine issued[c].stream;
  undefine issued[c].number;
  undefine issued[c].counter;
end;

-- a retired context behaves as an unloaded one: it can be loaded but not armed
procedure retire(c: ContextId);
begin
  context[c] := UNLOADED;
  forget_issues(c);
end;

-- every block is issued under its stream's active context and follows the previous one;
-- a retired context forgets its last block, because it can issue nothing more
procedure record_issue(b: Block);
begin
  if b.stream = CM then
    assert cm_active.valid & cm_active.id = b.context "cache-mem block under a context not active";
  else
    assert io_active.valid & io_active.id = b.context "io block under a context not active";
  end;
  alias r: issued[b.context] do
    if r.valid then
      assert r.stream = b.stream "context used by two streams";
      assert r.number < b.number | (r.number = b.number & r.counter < b.counter)
        "counter block issued twice";
    end;
    r.valid := true;
    r.stream := b.stream;
    r.number := b.number;
    r.counter := b.counter;
  end;
end;

procedure enter_lane(l: LaneId; b: Block; region: Region; address: Address);
begin
  alias lane: lanes[l] do
    lane.entries[lane.count].block := b;
    lane.entries[lane.count].region := region;
    lane.entries[lane.count].address := address;
    lane.count := lane.count + 1;
  end;
  record_issue(b);
end;

procedure push_epoch(c: ContextId; n: Number);
begin
  assert epoch_count < EPOCH_QUEUE "epoch queue overflow";
  epochs[epoch_count].context := c;
  epochs[epoch_count].number := n;
  epochs[epoch_count].beats := 0;
  epoch_count := epoch_count + 1;
end;

procedure pop_epoch();
begin
  for i: 0..EPOCH_QUEUE-1 do
    if i + 1 < EPOCH_QUEUE then
      epochs[i] := epochs[i + 1];
    end;
  end;
  undefine epochs[EPOCH_QUEUE - 1];
  epoch_count := epoch_count - 1;
end;

procedure finish_epoch();
begin
  assert !cm_result_valid "MAC finished an epoch while the previous GHASH waits";
  cm_result_valid := true;
  cm_result := epochs[0];
  pop_epoch();
end;

procedure activate_cm();
begin
  if cm_active.valid then
    retire(cm_active.id);
  end;
  set_ref(cm_active, cm_pending.id);
  context[cm_pending.id] := USED;
  clear_ref(cm_pending);
  cm_number := 0;
end;

procedure activate_io();
begin
  set_ref(io_active, io_pending.id);
  context[io_pending.id] := USED;
  clear_ref(io_pending);
  io_number := 0;
end;

-- data beats follow counter order inside an epoch; a new context starts at epoch 0
procedure check_order(b: Block);
begin
  if order_valid & !order_forced & !order_last.last then
    assert b.context = order_last.context & b.number = order_last.number
           & b.counter = order_last.counter + 1 "data beat out of counter order";
  elsif order_valid & !order_forced & b.context = order_last.context then
    assert b.number = order_last.number + 1 & b.counter = 2 "epoch skipped or repeated";
  else
    assert b.number = 0 & b.counter = 2 "new context does not start at epoch 0";
  end;
  order_valid := true;
  order_last := b;
  order_forced := false;
end;

-- START

startstate
begin
  for c: ContextId do
    context[c] := UNLOADED;
    issued[c].valid := false;
    undefine issued[c].stream;
    undefine issued[c].number;
    undefine issued[c].counter;
  end;
  clear_ref(cm_active);
  clear_ref(cm_pending);
  cm_number := 0;
  cm_force := false;
  cm_present := false;
  undefine cm_present_context;
  undefine cm_present_number;
  clear_ref(io_active);
  clear_ref(io_pending);
  io_number := 0;

  epoch_count := 0;
  undefine epochs;
  cm_result_valid := false;
  undefine cm_result;
  io_fold_open := false;
  undefine io_fold;
  io_result_valid := false;
  undefine io_result;

  epoch_length := LENGTH_MIN;

  issue_counter := 1;
  undefine issue_length;
  epoch_done := false;
  forcing := false;
  io_issuing := false;
  undefine io_issue_counter;
  undefine io_issue_slot;

  for l: LaneId do
    lanes[l].count := 0;
    undefine lanes[l].entries;
  end;
  for a: Address do
    free_slot(window[a]);
  end;
  window_write := 0;
  window_read := 0;
  for j: 0..J0_SLOTS-1 do
    free_slot(j0_slots[j]);
  end;
  j0_write := 0;
  j0_read := 0;
  for j: 0..IO_SLOTS-1 do
    free_slot(io_slots[j]);
  end;
  io_write := 0;
  io_read := 0;

  epoch_beats := 0;
  tag_pending := false;
  undefine tag_beats;
  hold_count := 0;
  undefine hold;
  io_header_done := false;
  io_beats := 0;
  io_j0_valid := false;
  undefine io_j0;

  order_valid := false;
  undefine order_last;
  order_forced := false;
end;

-- REGISTER SIDE

ruleset c: ContextId do
  rule "load key"
    !in_use(c)
  ==>
  begin
    context[c] := LOADED;
    forget_issues(c);
  end;

  rule "arm cache-mem"
    context[c] = LOADED & !in_use(c)
  ==>
  begin
    set_ref(cm_pending, c);
    if !cm_active.valid then
      activate_cm();
    end;
  end;

  rule "arm cache-mem with force"
    context[c] = LOADED & !in_use(c) & cm_active.valid
  ==>
  begin
    set_ref(cm_pending, c);
    cm_force := true;
  end;

  rule "arm io"
    context[c] = LOADED & !in_use(c)
  ==>
  begin
    set_ref(io_pending, c);
    if !io_active.valid then
      activate_io();
    end;
  end;
end;

ruleset n: EpochLength do
  rule "write CM_EPOCH_LEN"
    epoch_length != n
  ==>
  begin
    epoch_length := n;
  end;
end;

-- MAC: CACHE-MEM ISSUE

rule "MAC presents the next epoch"
  !cm_present & !epoch_done & cm_active.valid & epoch_count < EPOCH_QUEUE
  & !(FORCE_HOLDS_ACTIVATION & cm_force)
  & (cm_pending.valid | cm_number < NUMBERS)
==>
begin
  if cm_pending.valid then
    activate_cm();
  end;
  cm_present := true;
  cm_present_context := cm_active.id;
  cm_present_number := cm_number;
  push_epoch(cm_active.id, cm_number);
  cm_number := cm_number + 1;
end;

rule "MAC takes cm_iss_epoch_done"
  epoch_done
==>
begin
  assert cm_present "epoch done without an epoch";
  epoch_done := false;
  cm_present := false;
  undefine cm_present_context;
  undefine cm_present_number;
end;

-- SCHEDULER

ruleset l: LaneId do
  rule "issue cache-mem block"
    cm_present & !epoch_done & !forcing & lane_has_room(l)
    & (issue_counter = 1 -> j0_slots[j0_write].state = FREE)
    & (issue_counter != 1 -> window[window_write].state = FREE)
  ==>
  var b: Block;
  begin
    if issue_counter = 1 then
      issue_length := epoch_length;
    end;
    b.stream := CM;
    b.context := cm_present_context;
    b.number := cm_present_number;
    b.counter := issue_counter;
    b.last := issue_counter = issue_length + 1;
    if issue_counter = 1 then
      j0_slots[j0_write].state := RESERVED;
      j0_slots[j0_write].block := b;
      enter_lane(l, b, J0, j0_write);
      j0_write := ring_next(j0_write, J0_SLOTS);
    else
      window[window_write].state := RESERVED;
      window[window_write].block := b;
      enter_lane(l, b, DATA, window_write);
      window_write := ring_next(window_write, WINDOW);
    end;
    if b.last then
      issue_counter := 1;
      undefine issue_length;
      epoch_done := true;
    else
      issue_counter := issue_counter + 1;
    end;
  end;

  rule "issue io block"
    io_issuing & lane_has_room(l) & io_slots[io_write].state = FREE
  ==>
  var b: Block;
  begin
    alias t: hold[io_issue_slot] do
      b.stream := IO;
      b.context := t.context;
      b.number := t.number;
      b.counter := io_issue_counter;
      b.last := io_issue_counter = t.length + 1;
      io_slots[io_write].state := RESERVED;
      io_slots[io_write].block := b;
      enter_lane(l, b, IOREGION, io_write);
      io_write := ring_next(io_write, IO_SLOTS);
      if b.last then
        io_issuing := false;
        undefine io_issue_counter;
        undefine io_issue_slot;
      else
        io_issue_counter := io_issue_counter + 1;
      end;
    end;
  end;
end;

-- the top asks the MAC for the context of the oldest TLP not yet issued
ruleset h: 0..HOLD-1 do
  rule "io_iss_req"
    !io_issuing & h < hold_count & hold[h].state = WAITING
    & forall i: 0..HOLD-1 do i < h -> hold[i].state != WAITING end
    & (io_pending.valid | !io_active.valid | io_number < NUMBERS)
  ==>
  begin
    if io_pending.valid then
      if io_active.valid then
        retire(io_active.id);
      end;
      activate_io();
    end;
    if !io_active.valid then
      hold[h].state := DROPPED;
    else
      hold[h].state := ISSUED;
      hold[h].context := io_active.id;
      hold[h].number := io_number;
      io_number := io_number + 1;
      io_issuing := true;
      io_issue_counter := 1;
      io_issue_slot := h;
    end;
  end;
end;

-- LANES
-- each lane returns its results in entry order

ruleset l: LaneId do
  rule "lane result"
    lanes[l].count > 0
  ==>
  var e: Entry;
  begin
    e := lanes[l].entries[0];
    for i: 0..LANE_DEPTH-1 do
      if i + 1 < LANE_DEPTH then
        lanes[l].entries[i] := lanes[l].entries[i + 1];
      end;
    end;
    undefine lanes[l].entries[LANE_DEPTH - 1];
    lanes[l].count := lanes[l].count - 1;
    switch e.region
    case DATA:
      assert window[e.address].state = RESERVED & window[e.address].block = e.block
        "lane result written over a buffer entry it does not own";
      window[e.address].state := WRITTEN;
    case J0:
      assert j0_slots[e.address].state = RESERVED & j0_slots[e.address].block = e.block
        "lane result written over a J0 entry it does not own";
      j0_slots[e.address].state := WRITTEN;
    case IOREGION:
      assert io_slots[e.address].state = RESERVED & io_slots[e.address].block = e.block
        "lane result written over an io entry it does not own";
      io_slots[e.address].state := WRITTEN;
    end;
  end;
end;

-- EGRESS: CACHE-MEM

rule "cache-mem data beat"
  !forcing & window[window_read].state = WRITTEN
  & !(tag_pending & epoch_beats + 1 >= TAG_BEAT)
==>
var b: Block;
begin
  b := window[window_read].block;
  check_order(b);
  free_slot(window[window_read]);
  window_read := ring_next(window_read, WINDOW);

  -- fold into the MAC
  assert epoch_count > 0 & epochs[0].context = b.context & epochs[0].number = b.number
    "fold does not match the MAC's oldest epoch";
  epochs[0].beats := epochs[0].beats + 1;
  epoch_beats := epoch_beats + 1;
  if b.last then
    finish_epoch();
    assert !tag_pending "second tag outstanding";
    tag_pending := true;
    tag_beats := epoch_beats;
    epoch_beats := 0;
  end;
end;

rule "cache-mem tag"
  cm_result_valid & j0_slots[j0_read].state = WRITTEN
==>
begin
  assert tag_pending "GHASH result without a finished epoch";
  assert j0_slots[j0_read].block.context = cm_result.context
         & j0_slots[j0_read].block.number = cm_result.number "tag with another epoch's J0";
  assert cm_result.beats = tag_beats "GHASH length differs from the beats sent";
  free_slot(j0_slots[j0_read]);
  j0_read := ring_next(j0_read, J0_SLOTS);
  cm_result_valid := false;
  undefine cm_result;
  tag_pending := false;
  undefine tag_beats;
end;

-- FORCED REKEY

rule "top sees cm_force_req"
  cm_force & !forcing
==>
begin
  forcing := true;
end;

rule "cm_fold_close"
  forcing & epoch_beats > 0 & (CLOSE_WAITS_FOR_TAG -> !tag_pending)
==>
begin
  assert epoch_count > 0 "close without an open epoch";
  finish_epoch();
  assert !tag_pending "second tag outstanding";
  tag_pending := true;
  tag_beats := epoch_beats;
  epoch_beats := 0;
end;

rule "cm_force_switch"
  forcing & epoch_beats = 0 & !tag_pending & !epoch_done
  & (FLUSH_WAITS_FOR_LANES -> !cm_blocks_in_lanes())
==>
begin
  -- top: discard buffered keystream and restart issue
  for a: Address do
    free_slot(window[a]);
  end;
  window_write := 0;
  window_read := 0;
  for j: 0..J0_SLOTS-1 do
    free_slot(j0_slots[j]);
  end;
  j0_write := 0;
  j0_read := 0;
  issue_counter := 1;
  undefine issue_length;
  forcing := false;
  order_forced := true;

  -- MAC: the pending context becomes active at epoch 0
  if cm_pending.valid then
    activate_cm();
  end;
  cm_number := 0;
  cm_force := false;
  cm_present := false;
  undefine cm_present_context;
  undefine cm_present_number;
  epoch_count := 0;
  undefine epochs;
end;

-- EGRESS: IO

ruleset len: IoLength do
  rule "io TLP in"
    hold_count < HOLD
  ==>
  begin
    hold[hold_count].state := WAITING;
    hold[hold_count].length := len;
    undefine hold[hold_count].context;
    undefine hold[hold_count].number;
    hold_count := hold_count + 1;
  end;
end;

procedure pop_tlp();
begin
  for i: 0..HOLD-1 do
    if i + 1 < HOLD then
      hold[i] := hold[i + 1];
    end;
  end;
  undefine hold[HOLD - 1];
  hold_count := hold_count - 1;
  if io_issuing then
    io_issue_slot := io_issue_slot - 1;
  end;
  io_header_done := false;
  io_beats := 0;
end;

rule "io TLP dropped"
  hold_count > 0 & hold[0].state = DROPPED
==>
begin
  pop_tlp();
end;

rule "io J0 to the egress"
  hold_count > 0 & hold[0].state = ISSUED & !io_j0_valid & io_slots[io_read].state = WRITTEN
==>
begin
  assert io_slots[io_read].block.counter = 1 "io block before its J0";
  io_j0_valid := true;
  io_j0 := io_slots[io_read].block;
  free_slot(io_slots[io_read]);
  io_read := ring_next(io_read, IO_SLOTS);
end;

rule "io header fold"
  hold_count > 0 & hold[0].state = ISSUED & !io_header_done
==>
begin
  assert !io_fold_open "io fold already open";
  io_fold_open := true;
  io_fold.context := hold[0].context;
  io_fold.number := hold[0].number;
  io_fold.beats := 0;
  io_header_done := true;
  if hold[0].length = 0 then
    assert !io_result_valid "io GHASH result overwritten";
    io_result_valid := true;
    io_result := io_fold;
    io_fold_open := false;
    undefine io_fold;
  end;
end;

rule "io data beat"
  hold_count > 0 & hold[0].state = ISSUED & io_header_done & io_j0_valid
  & io_beats < hold[0].length & io_slots[io_read].state = WRITTEN
==>
var b: Block;
begin
  b := io_slots[io_read].block;
  assert b.stream = IO & b.context = hold[0].context & b.number = hold[0].number
         & b.counter = io_beats + 2 "io beat with the wrong keystream block";
  free_slot(io_slots[io_read]);
  io_read := ring_next(io_read, IO_SLOTS);
  io_beats := io_beats + 1;
  io_fold.beats := io_fold.beats + 1;
  if b.last then
    assert !io_result_valid "io GHASH result overwritten";
    io_result_valid := true;
    io_result := io_fold;
    io_fold_open := false;
    undefine io_fold;
  end;
end;

rule "io MAC beat"
  hold_count > 0 & hold[0].state = ISSUED & io_j0_valid & io_result_valid
  & io_beats = hold[0].length
==>
begin
  assert io_j0.context = hold[0].context & io_j0.number = hold[0].number
         & io_result.context = hold[0].context & io_result.number = hold[0].number
         & io_result.beats = hold[0].length "io MAC from the wrong TLP";
  io_j0_valid := false;
  undefine io_j0;
  io_result_valid := false;
  undefine io_result;
  pop_tlp();
end;

-- PROPERTIES

invariant "one stream per context"
  forall c: ContextId do
    !((cm_active.valid & cm_active.id = c) & ((io_active.valid & io_active.id = c) | (io_pending.valid & io_pending.id = c)))
  end;

-- A context has only NUMBERS epoch or TLP numbers here, so a stream whose context has
-- used them all may wait for good where every context is in use. Progress is required
-- only until then.

liveness "cache-mem can take a beat"
  (!forcing & window[window_read].state = WRITTEN & !(tag_pending & epoch_beats + 1 >= TAG_BEAT))
  | cm_number = NUMBERS;

liveness "tags leave"
  !tag_pending & !cm_result_valid;

liveness "io hold buffer drains"
  hold_count = 0 | io_number = NUMBERS;
