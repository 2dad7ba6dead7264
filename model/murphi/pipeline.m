-- SIZES
-- Scaled from the specification's figures (in brackets). One io sub-stream, io TLPs of at
-- most one payload beat, a fixed epoch length and an io fold that is never refused.
const
  LANES: 2;             -- (4)
  PASS: 2;              -- cycles between two entries of one lane (4)
  LATENCY: 3;           -- entry to ring write
  DATA_SLOTS: 3;        -- cache-mem data region of each lane (56)
  J0_SLOTS: 2;          -- cache-mem J0 region (8)
  IO_SLOTS: 2;          -- io data region (56)
  IO_J0_SLOTS: 2;       -- io J0 region (8)
  SLOTS: 3;             -- largest region
  WINDOW: 2;            -- cache-mem data blocks issued and not accepted (48)
  AHEAD: 3;             -- cache-mem beyond the window (54)
  IO_CREDIT: 2;         -- io data blocks issued and not used (48)
  J0_RECORDS: 2;        -- per class (8)
  PREFETCH: 2;          -- entries per lane and class
  J0_QUEUE: 2;
  EPOCH: 3;             -- data beats per epoch (16 to 128)
  TAG_BEATS: 2;         -- beats of the next epoch allowed ahead of a tag (15)
  GHASH_DELAY: 3;       -- last block to cm_ghash_valid (5)
  IO_GHASH_DELAY: 3;
  RESULTS: 2;           -- finished cache-mem results held by the MAC partition
  BEATS_AHEAD: 5;
  LATENCY_BOUND: 5;
  CIPHER_QUEUE: 3;
  IO_LENGTH_MAX: 1;     -- (16)
  HOLD_WORDS: 6;        -- (512)
  DESCRIPTORS: 3;       -- (16)
  IO_OUTPUT: 2;         -- (8)
  HEADERS: 2;           -- TLPs whose header has not left
  SWITCH_DELAY: 3;      -- cm_force_switch to cm_iss_valid
  -- Block, epoch, TLP and beat numbers are kept relative to the next beat to be accepted
  -- or to leave, so that states differing by an offset are one state.
  IDS: 8;

  -- a forced rekey also drops the cache-mem read requests and read data in flight
  FLUSH_DROPS_READS: true;

type
  LaneId: 0..LANES-1;
  Address: 0..SLOTS-1;
  Region: enum { DATA, J0, IODATA, IOJ0 };
  Class: enum { CMCLASS, IOCLASS };
  SlotState: enum { FREE, PENDING, WRITTEN };
  BeatKind: enum { CMDATA, CMTAG, IODATA_BEAT, IOMAC };
  Id: 0..IDS-1;
  EpochId: Id;
  TlpId: Id;
  IdKind: enum { DATA_ID, EPOCH_ID, TLP_ID };
  Position: 1..EPOCH;
  Age: 0..LATENCY_BOUND+1;
  Generation: 0..1;
  IoLength: 0..IO_LENGTH_MAX;

  -- id: data block number for cache-mem data, epoch number for a cache-mem J0,
  -- TLP number for io; counter: 1 for J0, 2 and up for io data
  Block: record
    valid: boolean;
    region: Region;
    address: Address;
    generation: Generation;
    id: Id;
    counter: 1..IO_LENGTH_MAX+1;
  end;

  Slot: record
    state: SlotState;
    generation: Generation;
    id: Id;
    counter: 1..IO_LENGTH_MAX+1;
  end;

  Lane: record
    stage: array [0..LATENCY-1] of Block;
    busy: 0..PASS-1;
  end;

  Buffer: record
    slot: array [Region] of array [Address] of Slot;
    write: array [Region] of Address;
    read: array [Region] of Address;
    count: array [Region] of 0..SLOTS;
  end;

  ReadRequest: record
    valid: boolean;
    region: Region;
    address: Address;
  end;

  Keystream: record
    generation: Generation;
    id: Id;
    counter: 1..IO_LENGTH_MAX+1;
  end;

  Prefetch: record
    count: 0..PREFETCH;
    reading: 0..PREFETCH;
    entry: array [0..PREFETCH-1] of Keystream;
  end;

  J0Record: record
    lane: LaneId;
    address: Address;
  end;

  Beat: record
    valid: boolean;
    kind: BeatKind;
    id: Id;                        -- keystream block the beat must use
    sequence: Id;                  -- order of acceptance
    epoch: EpochId;
    position: Position;
    first: boolean;                -- io: first output beat of its TLP
    last: boolean;                 -- cache-mem: last beat of its epoch
    age: Age;
    clean: boolean;
  end;

  Descriptor: record
    length: IoLength;
    tlp: TlpId;
    answered: boolean;
  end;

  IssueState: enum { IDLE, REQUEST, ANSWER, ISSUING, DONE };

  -- REKEY: cache-mem offered at will, ct_out_ready at will, forced rekeys, no io.
  -- LOADED: both inputs offered in every cycle and ct_out_ready low for any number of
  -- cycles, then high for good; no rekey.
  Mode: enum { REKEY, LOADED };

  State: record
    mode: Mode;
    left: boolean;                 -- a beat was taken at ct_out_ in the last cycle
    left_kind: BeatKind;
    released: boolean;             -- ct_out_ready has been high
    -- lanes and their buffers
    lane: array [LaneId] of Lane;
    buffer: array [LaneId] of Buffer;
    read_request: array [LaneId] of ReadRequest;
    read_data: array [LaneId] of Block;
    prefetch: array [LaneId] of array [Class] of Prefetch;
    j0_read: array [Class] of ReadRequest;
    j0_read_lane: array [Class] of LaneId;
    j0_queue: array [Class] of record count: 0..J0_QUEUE; entry: array [0..J0_QUEUE-1] of Keystream; end;

    -- scheduler
    bus: Block;
    bus_lane: LaneId;
    rotate: LaneId;
    generation: Generation;
    cm_counter: 0..EPOCH;          -- 0: J0 is next
    cm_issue_epoch: EpochId;       -- relative to the epoch of the next accepted beat
    cm_issue_id: Id;               -- relative to the block of the next accepted beat
    window: 0..AHEAD;
    epoch_done: boolean;
    cm_iss_valid: boolean;
    switch_wait: 0..SWITCH_DELAY;
    order: array [Class] of record count: 0..AHEAD; lane: array [0..AHEAD-1] of LaneId; end;
    records: array [Class] of record count: 0..J0_RECORDS; entry: array [0..J0_RECORDS-1] of J0Record; end;
    io_state: IssueState;
    io_counter: 1..IO_LENGTH_MAX+1;
    io_issued: 0..DESCRIPTORS;     -- descriptors answered from the head
    io_credit: 0..IO_CREDIT;

    -- cache-mem path
    cm_ready: boolean;
    full_once: boolean;
    input: Beat;
    accept_sequence: Id;           -- relative to the next beat to leave
    accept_position: Position;
    cipher: record count: 0..CIPHER_QUEUE; entry: array [0..CIPHER_QUEUE-1] of Beat; end;
    results: record count: 0..RESULTS; timer: array [0..RESULTS-1] of 0..GHASH_DELAY; epoch: array [0..RESULTS-1] of EpochId; end;
    owed: 0..RESULTS+1;
    tag: record valid: boolean; epoch: EpochId; end;

    -- forced rekey
    force_request: boolean;
    closed: boolean;
    switch_pulse: boolean;

    -- io ingress and path
    io_ready: boolean;
    words: 0..HOLD_WORDS;
    descriptor_count: 0..DESCRIPTORS;
    descriptor: array [0..DESCRIPTORS-1] of Descriptor;
    next_tlp: TlpId;               -- relative to the next TLP to leave
    header_done: boolean;
    io_j0_read: boolean;
    io_beats: IoLength;
    io_result: 0..IO_GHASH_DELAY+1;   -- 0 none, 1 ready, above 1 counting down
    headers: 0..HEADERS;
    io_out: record count: 0..IO_OUTPUT; entry: array [0..IO_OUTPUT-1] of Beat; end;

    -- egress
    output: Beat;
    skid: Beat;

    -- checks at ct_out_
    out_owed: 0..RESULTS+1;
    out_owed_epoch: EpochId;
    out_io_beats: IoLength;
  end;

var
  s: State;

-- HELPERS

function region_size(r: Region): Address;
begin
  switch r
  case DATA: return DATA_SLOTS - 1;
  case J0: return J0_SLOTS - 1;
  case IODATA: return IO_SLOTS - 1;
  else return IO_J0_SLOTS - 1;
  end;
end;

function step_address(a: Address; r: Region): Address;
begin
  if a = region_size(r) then
    return 0;
  end;
  return a + 1;
end;

function class_of(r: Region): Class;
begin
  if r = DATA | r = J0 then
    return CMCLASS;
  end;
  return IOCLASS;
end;

procedure clear_beat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_block(var b: Block);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_request(var r: ReadRequest);
begin
  undefine r;
  r.valid := false;
end;

procedure free_slot(var slot: Slot);
begin
  undefine slot;
  slot.state := FREE;
end;

procedure pop_cipher(var n: State);
begin
  for i: 0..CIPHER_QUEUE-1 do
    if i + 1 < n.cipher.count then
      n.cipher.entry[i] := n.cipher.entry[i + 1];
    end;
  end;
  clear_beat(n.cipher.entry[n.cipher.count - 1]);
  n.cipher.count := n.cipher.count - 1;
end;

procedure pop_io_out(var n: State);
begin
  for i: 0..IO_OUTPUT-1 do
    if i + 1 < n.io_out.count then
      n.io_out.entry[i] := n.io_out.entry[i + 1];
    end;
  end;
  clear_beat(n.io_out.entry[n.io_out.count - 1]);
  n.io_out.count := n.io_out.count - 1;
end;

procedure pop_order(var n: State; c: Class);
begin
  for i: 0..AHEAD-1 do
    if i + 1 < n.order[c].count then
      n.order[c].lane[i] := n.order[c].lane[i + 1];
    end;
  end;
  undefine n.order[c].lane[n.order[c].count - 1];
  n.order[c].count := n.order[c].count - 1;
end;

procedure pop_record(var n: State; c: Class);
begin
  for i: 0..J0_RECORDS-1 do
    if i + 1 < n.records[c].count then
      n.records[c].entry[i] := n.records[c].entry[i + 1];
    end;
  end;
  undefine n.records[c].entry[n.records[c].count - 1];
  n.records[c].count := n.records[c].count - 1;
end;

procedure pop_prefetch(var n: State; l: LaneId; c: Class);
begin
  for i: 0..PREFETCH-1 do
    if i + 1 < n.prefetch[l][c].count then
      n.prefetch[l][c].entry[i] := n.prefetch[l][c].entry[i + 1];
    end;
  end;
  undefine n.prefetch[l][c].entry[n.prefetch[l][c].count - 1];
  n.prefetch[l][c].count := n.prefetch[l][c].count - 1;
end;

procedure pop_j0(var n: State; c: Class);
begin
  for i: 0..J0_QUEUE-1 do
    if i + 1 < n.j0_queue[c].count then
      n.j0_queue[c].entry[i] := n.j0_queue[c].entry[i + 1];
    end;
  end;
  undefine n.j0_queue[c].entry[n.j0_queue[c].count - 1];
  n.j0_queue[c].count := n.j0_queue[c].count - 1;
end;

procedure pop_result(var n: State);
begin
  for i: 0..RESULTS-1 do
    if i + 1 < n.results.count then
      n.results.timer[i] := n.results.timer[i + 1];
      n.results.epoch[i] := n.results.epoch[i + 1];
    end;
  end;
  undefine n.results.timer[n.results.count - 1];
  undefine n.results.epoch[n.results.count - 1];
  n.results.count := n.results.count - 1;
end;

procedure pop_descriptor(var n: State);
begin
  for i: 0..DESCRIPTORS-1 do
    if i + 1 < n.descriptor_count then
      n.descriptor[i] := n.descriptor[i + 1];
    end;
  end;
  undefine n.descriptor[n.descriptor_count - 1];
  n.descriptor_count := n.descriptor_count - 1;
end;

procedure push_result(var n: State; e: EpochId);
begin
  assert n.results.count < RESULTS "MAC partition holds more finished results than it can";
  n.results.timer[n.results.count] := GHASH_DELAY;
  n.results.epoch[n.results.count] := e;
  n.results.count := n.results.count + 1;
  n.owed := n.owed + 1;
end;

-- the tag is released once no beat of its epoch waits ahead of the egress
function tag_released(): boolean;
begin
  if !s.tag.valid then
    return false;
  end;
  if s.input.valid & s.input.epoch = s.tag.epoch then
    return false;
  end;
  for i: 0..CIPHER_QUEUE-1 do
    if i < s.cipher.count & s.cipher.entry[i].epoch = s.tag.epoch then
      return false;
    end;
  end;
  return true;
end;

-- a beat's age counts only while ct_out_ready has stayed high since it was accepted
procedure grow_older(var b: Beat; ct_ready: boolean);
begin
  if b.valid & b.kind = CMDATA & b.clean then
    if ct_ready then
      if b.age <= LATENCY_BOUND then
        b.age := b.age + 1;
      end;
    else
      b.clean := false;
      undefine b.age;
    end;
  end;
end;

-- prefetch holds keystream for the first count data blocks of the order queue
function keystream_ready(var n: State; count: 0..3): boolean;
var needed: array [LaneId] of 0..3;
begin
  if count > n.order[CMCLASS].count then
    return false;
  end;
  for l: LaneId do
    needed[l] := 0;
  end;
  for i: 0..AHEAD-1 do
    if i < count then
      needed[n.order[CMCLASS].lane[i]] := needed[n.order[CMCLASS].lane[i]] + 1;
    end;
  end;
  for l: LaneId do
    if needed[l] > n.prefetch[l][CMCLASS].count then
      return false;
    end;
  end;
  return true;
end;

-- RENUMBERING

-- Addresses are kept relative to the region's write pointer, which therefore stays at 0:
-- a block entering a region moves every address of that region down by one.
procedure advance_write(var n: State; l: LaneId; r: Region);
var first: Slot;
var size: 1..SLOTS;
begin
  size := region_size(r) + 1;
  first := n.buffer[l].slot[r][0];
  for a: Address do
    if a + 1 < size then
      n.buffer[l].slot[r][a] := n.buffer[l].slot[r][a + 1];
    end;
  end;
  n.buffer[l].slot[r][size - 1] := first;
  n.buffer[l].read[r] := (n.buffer[l].read[r] + size - 1) % size;
  for i: 0..LATENCY-1 do
    alias b: n.lane[l].stage[i] do
      if b.valid & b.region = r then
        b.address := (b.address + size - 1) % size;
      end;
    end;
  end;
  if n.bus.valid & n.bus_lane = l & n.bus.region = r then
    n.bus.address := (n.bus.address + size - 1) % size;
  end;
  if n.read_request[l].valid & n.read_request[l].region = r then
    n.read_request[l].address := (n.read_request[l].address + size - 1) % size;
  end;
  for c: Class do
    if n.j0_read[c].valid & n.j0_read_lane[c] = l & n.j0_read[c].region = r then
      n.j0_read[c].address := (n.j0_read[c].address + size - 1) % size;
    end;
    if (r = J0 & c = CMCLASS) | (r = IOJ0 & c = IOCLASS) then
      for i: 0..J0_RECORDS-1 do
        if i < n.records[c].count & n.records[c].entry[i].lane = l then
          n.records[c].entry[i].address := (n.records[c].entry[i].address + size - 1) % size;
        end;
      end;
    end;
  end;
end;

function id_kind(r: Region): IdKind;
begin
  switch r
  case DATA: return DATA_ID;
  case J0: return EPOCH_ID;
  else return TLP_ID;
  end;
end;

function less(value: Id; d: Id): Id;
begin
  return (value + IDS - d) % IDS;
end;

procedure renumber_block(var b: Block; k: IdKind; d: Id; generation: Generation);
begin
  if b.valid & id_kind(b.region) = k & (k = TLP_ID | b.generation = generation) then
    b.id := less(b.id, d);
  end;
end;

procedure renumber_beat(var b: Beat; k: IdKind; d: Id);
begin
  if b.valid then
    if k = EPOCH_ID & (b.kind = CMDATA | b.kind = CMTAG) then
      b.epoch := less(b.epoch, d);
    elsif k = DATA_ID & b.kind = CMDATA then
      b.id := less(b.id, d);
    elsif k = TLP_ID & (b.kind = IODATA_BEAT | b.kind = IOMAC) then
      b.id := less(b.id, d);
    end;
  end;
end;

procedure renumber(var n: State; k: IdKind; d: Id);
var c: Class;
begin
  if d = 0 then
    return;
  end;
  if k = TLP_ID then
    c := IOCLASS;
  else
    c := CMCLASS;
  end;
  for l: LaneId do
    for i: 0..LATENCY-1 do
      renumber_block(n.lane[l].stage[i], k, d, n.generation);
    end;
    for r: Region do
      if id_kind(r) = k then
        for a: Address do
          if n.buffer[l].slot[r][a].state != FREE then
            n.buffer[l].slot[r][a].id := less(n.buffer[l].slot[r][a].id, d);
          end;
        end;
      end;
    end;
    renumber_block(n.read_data[l], k, d, n.generation);
    if k != EPOCH_ID then
      for i: 0..PREFETCH-1 do
        if i < n.prefetch[l][c].count then
          n.prefetch[l][c].entry[i].id := less(n.prefetch[l][c].entry[i].id, d);
        end;
      end;
    end;
  end;
  renumber_block(n.bus, k, d, n.generation);
  if k != DATA_ID then
    for i: 0..J0_QUEUE-1 do
      if i < n.j0_queue[c].count then
        n.j0_queue[c].entry[i].id := less(n.j0_queue[c].entry[i].id, d);
      end;
    end;
  end;
  renumber_beat(n.input, k, d);
  for i: 0..CIPHER_QUEUE-1 do
    renumber_beat(n.cipher.entry[i], k, d);
  end;
  for i: 0..IO_OUTPUT-1 do
    renumber_beat(n.io_out.entry[i], k, d);
  end;
  renumber_beat(n.output, k, d);
  renumber_beat(n.skid, k, d);
  switch k
  case DATA_ID:
    n.cm_issue_id := less(n.cm_issue_id, d);
  case EPOCH_ID:
    n.cm_issue_epoch := less(n.cm_issue_epoch, d);
    for i: 0..RESULTS-1 do
      if i < n.results.count then
        n.results.epoch[i] := less(n.results.epoch[i], d);
      end;
    end;
    if n.tag.valid then
      n.tag.epoch := less(n.tag.epoch, d);
    end;
    if n.out_owed > 0 then
      n.out_owed_epoch := less(n.out_owed_epoch, d);
    end;
  case TLP_ID:
    n.next_tlp := less(n.next_tlp, d);
    for i: 0..DESCRIPTORS-1 do
      if i < n.descriptor_count then
        n.descriptor[i].tlp := less(n.descriptor[i].tlp, d);
      end;
    end;
  end;
end;

procedure renumber_sequence(var n: State; d: Id);
begin
  if d = 0 then
    return;
  end;
  if n.input.valid then
    n.input.sequence := less(n.input.sequence, d);
  end;
  for i: 0..CIPHER_QUEUE-1 do
    if i < n.cipher.count then
      n.cipher.entry[i].sequence := less(n.cipher.entry[i].sequence, d);
    end;
  end;
  if n.output.valid & n.output.kind = CMDATA then
    n.output.sequence := less(n.output.sequence, d);
  end;
  if n.skid.valid & n.skid.kind = CMDATA then
    n.skid.sequence := less(n.skid.sequence, d);
  end;
  n.accept_sequence := less(n.accept_sequence, d);
end;

procedure owe_tag(var n: State; e: EpochId);
begin
  if n.out_owed = 0 then
    n.out_owed_epoch := e;
  end;
  n.out_owed := n.out_owed + 1;
end;

-- the last beat accepted before a forced close ends its epoch
procedure mark_closing_beat(var n: State; sequence: Id);
var found: boolean;
begin
  found := false;
  for i: 0..CIPHER_QUEUE-1 do
    if i < n.cipher.count & n.cipher.entry[i].sequence = sequence then
      n.cipher.entry[i].last := true;
      found := true;
    end;
  end;
  if n.skid.valid & n.skid.kind = CMDATA & n.skid.sequence = sequence then
    n.skid.last := true;
    found := true;
  end;
  if n.output.valid & n.output.kind = CMDATA & n.output.sequence = sequence then
    n.output.last := true;
    found := true;
  end;
  if !found then
    owe_tag(n, 0);
  end;
end;

-- CHECKS AT CT_OUT_

procedure check_output(var n: State; b: Beat);
begin
  switch b.kind
  case CMDATA:
    assert b.sequence = 0 "cache-mem beat out of order";
    assert !(n.out_owed > 0 & b.position > TAG_BEATS) "tag later than the next epoch's allowed beats";
    assert !b.clean | b.age + 1 <= LATENCY_BOUND "cache-mem beat over the latency bound";
    if b.last then
      owe_tag(n, b.epoch);
    end;
  case CMTAG:
    assert n.out_owed > 0 & b.epoch = n.out_owed_epoch "tag before its epoch's last beat";
    n.out_owed := n.out_owed - 1;
    if n.out_owed = 0 then
      undefine n.out_owed_epoch;
    else
      n.out_owed_epoch := (n.out_owed_epoch + 1) % IDS;
    end;
  case IODATA_BEAT:
    assert b.id = 0 & b.position = n.out_io_beats + 1 "io beat out of order";
    assert b.first = (n.out_io_beats = 0) "header sideband on the wrong io beat";
    n.out_io_beats := n.out_io_beats + 1;
  case IOMAC:
    assert b.id = 0 "io MAC out of order";
    assert b.first = (n.out_io_beats = 0) "header sideband on the wrong io beat";
    n.out_io_beats := 0;
  end;
end;

-- ONE CYCLE
-- Every register of the next state is computed from the current state s.

procedure cycle(cm_valid: boolean; io_offer: 0..2; ct_ready: boolean; force: boolean);
var n: State;
var pick: Beat;
var taken: boolean;
var written: array [LaneId] of boolean;
var chosen: boolean;
var lane: LaneId;
var block: Block;
var c: Class;
var beats: 0..8;
var shift_data: Id;
var shift_epoch: Id;
var shift_tlp: Id;
var shift_sequence: Id;
begin
  n := s;

  -- EGRESS
  shift_data := 0;
  shift_epoch := 0;
  shift_tlp := 0;
  shift_sequence := 0;
  taken := s.output.valid & ct_ready;
  n.left := taken;
  n.released := s.released | ct_ready;
  if taken then
    n.left_kind := s.output.kind;
  else
    undefine n.left_kind;
  end;
  if taken then
    check_output(n, s.output);
    if s.output.kind = CMDATA then
      shift_sequence := 1;
    elsif s.output.kind = IOMAC then
      shift_tlp := 1;
    end;
  end;
  clear_beat(pick);
  if !s.skid.valid then
    if tag_released() then
      pick.valid := true;
      pick.kind := CMTAG;
      pick.epoch := s.tag.epoch;
      n.tag.valid := false;
      undefine n.tag.epoch;
    elsif s.cipher.count > 0 then
      pick := s.cipher.entry[0];
      pop_cipher(n);
    elsif s.io_out.count > 0 then
      pick := s.io_out.entry[0];
      if pick.first then
        n.headers := n.headers - 1;
      end;
      pop_io_out(n);
    end;
  end;
  if taken | !s.output.valid then
    if s.skid.valid then
      n.output := s.skid;
      clear_beat(n.skid);
    else
      n.output := pick;
    end;
  elsif pick.valid then
    n.skid := pick;
  end;

  -- ages and latency flags of the cache-mem beats in flight
  grow_older(n.output, ct_ready);
  grow_older(n.skid, ct_ready);
  for i: 0..CIPHER_QUEUE-1 do
    grow_older(n.cipher.entry[i], ct_ready);
  end;

  -- LANES
  for l: LaneId do
    block := s.lane[l].stage[LATENCY - 1];
    written[l] := block.valid;
    for i: 0..LATENCY-1 do
      if i > 0 then
        n.lane[l].stage[i] := s.lane[l].stage[i - 1];
      end;
    end;
    clear_block(n.lane[l].stage[0]);
    if s.lane[l].busy > 0 then
      n.lane[l].busy := s.lane[l].busy - 1;
    end;
    if s.bus.valid & s.bus_lane = l then
      assert s.lane[l].busy = 0 "entry offered to a lane that is not ready";
      n.lane[l].stage[0] := s.bus;
      n.lane[l].busy := PASS - 1;
    end;

    -- ring write
    if block.valid then
      alias slot: n.buffer[l].slot[block.region][block.address] do
        if class_of(block.region) = CMCLASS & block.generation != s.generation then
          -- A result of the old generation is written but not counted. The slot is free or
          -- waits for a later block of the same lane, which overwrites it.
          assert slot.state != WRITTEN "stale result written over unread keystream";
        else
          assert slot.state = PENDING & slot.id = block.id & slot.generation = block.generation
                 & slot.counter = block.counter "result written to a slot it does not own";
          slot.state := WRITTEN;
          n.buffer[l].count[block.region] := n.buffer[l].count[block.region] + 1;
        end;
      end;
    end;
  end;

  -- READ PORTS
  for l: LaneId do
    -- read data reaches the prefetch or the J0 queue
    if s.read_data[l].valid then
      block := s.read_data[l];
      c := class_of(block.region);
      if block.region = DATA | block.region = IODATA then
        alias p: n.prefetch[l][c] do
          assert p.count < PREFETCH "prefetch overflow";
          p.entry[p.count].generation := block.generation;
          p.entry[p.count].id := block.id;
          p.entry[p.count].counter := block.counter;
          p.count := p.count + 1;
          p.reading := p.reading - 1;
        end;
      else
        alias q: n.j0_queue[c] do
          assert q.count < J0_QUEUE "J0 queue overflow";
          q.entry[q.count].generation := block.generation;
          q.entry[q.count].id := block.id;
          q.entry[q.count].counter := block.counter;
          q.count := q.count + 1;
        end;
      end;
      clear_block(n.read_data[l]);
    end;

    -- a ring write takes the port, so the read waits
    if s.read_request[l].valid & !written[l] then
      alias r: s.read_request[l] do
        alias slot: s.buffer[l].slot[r.region][r.address] do
          assert slot.state = WRITTEN "read of a slot that holds no result";
          n.read_data[l].valid := true;
          n.read_data[l].region := r.region;
          n.read_data[l].generation := slot.generation;
          n.read_data[l].id := slot.id;
          n.read_data[l].counter := slot.counter;
        end;
        free_slot(n.buffer[l].slot[r.region][r.address]);
      end;
      clear_request(n.read_request[l]);
    end;

    -- next request: cache-mem first
    if !n.read_request[l].valid then
      if s.j0_read[CMCLASS].valid & s.j0_read_lane[CMCLASS] = l & s.buffer[l].count[J0] > 0 then
        n.read_request[l] := s.j0_read[CMCLASS];
        n.buffer[l].count[J0] := n.buffer[l].count[J0] - 1;
        clear_request(n.j0_read[CMCLASS]);
        undefine n.j0_read_lane[CMCLASS];
      elsif s.buffer[l].count[DATA] > 0
            & s.prefetch[l][CMCLASS].count + s.prefetch[l][CMCLASS].reading < PREFETCH then
        n.read_request[l].valid := true;
        n.read_request[l].region := DATA;
        n.read_request[l].address := s.buffer[l].read[DATA];
        n.buffer[l].read[DATA] := step_address(s.buffer[l].read[DATA], DATA);
        n.buffer[l].count[DATA] := n.buffer[l].count[DATA] - 1;
        n.prefetch[l][CMCLASS].reading := n.prefetch[l][CMCLASS].reading + 1;
      elsif s.j0_read[IOCLASS].valid & s.j0_read_lane[IOCLASS] = l & s.buffer[l].count[IOJ0] > 0 then
        n.read_request[l] := s.j0_read[IOCLASS];
        n.buffer[l].count[IOJ0] := n.buffer[l].count[IOJ0] - 1;
        clear_request(n.j0_read[IOCLASS]);
        undefine n.j0_read_lane[IOCLASS];
      elsif s.buffer[l].count[IODATA] > 0
            & s.prefetch[l][IOCLASS].count + s.prefetch[l][IOCLASS].reading < PREFETCH then
        n.read_request[l].valid := true;
        n.read_request[l].region := IODATA;
        n.read_request[l].address := s.buffer[l].read[IODATA];
        n.buffer[l].read[IODATA] := step_address(s.buffer[l].read[IODATA], IODATA);
        n.buffer[l].count[IODATA] := n.buffer[l].count[IODATA] - 1;
        n.prefetch[l][IOCLASS].reading := n.prefetch[l][IOCLASS].reading + 1;
      end;
    end;
  end;

  -- CACHE-MEM PATH
  if s.input.valid then
    assert s.order[CMCLASS].count > 0 "accepted beat without keystream";
    lane := s.order[CMCLASS].lane[0];
    assert s.prefetch[lane][CMCLASS].count > 0 "accepted beat without keystream";
    alias k: s.prefetch[lane][CMCLASS].entry[0] do
      assert k.id = s.input.id & k.generation = s.generation "beat XORed with another block";
    end;
    pop_prefetch(n, lane, CMCLASS);
    pop_order(n, CMCLASS);
    assert n.cipher.count < CIPHER_QUEUE "ciphertext queue overflow";
    n.cipher.entry[n.cipher.count] := s.input;
    grow_older(n.cipher.entry[n.cipher.count], ct_ready);
    n.cipher.count := n.cipher.count + 1;
    if s.input.position = 1 then
      -- the epoch's J0 is read with its first beat
      assert s.records[CMCLASS].count > 0 & !s.j0_read[CMCLASS].valid "no J0 record for the epoch";
      n.j0_read[CMCLASS].valid := true;
      n.j0_read[CMCLASS].region := J0;
      n.j0_read[CMCLASS].address := s.records[CMCLASS].entry[0].address;
      n.j0_read_lane[CMCLASS] := s.records[CMCLASS].entry[0].lane;
      pop_record(n, CMCLASS);
    end;
    if s.input.position = EPOCH then
      push_result(n, s.input.epoch);
    end;
    clear_beat(n.input);
  end;

  if cm_valid & s.cm_ready then
    n.input.valid := true;
    n.input.kind := CMDATA;
    n.input.id := 0;
    n.input.sequence := s.accept_sequence;
    n.accept_sequence := (s.accept_sequence + 1) % IDS;
    n.input.epoch := 0;
    n.input.position := s.accept_position;
    n.input.first := false;
    n.input.last := s.accept_position = EPOCH;
    n.input.age := 0;
    n.input.clean := ct_ready;
    if !ct_ready then
      undefine n.input.age;
    end;
    shift_data := 1;
    if s.accept_position = EPOCH then
      n.accept_position := 1;
      shift_epoch := 1;
    else
      n.accept_position := s.accept_position + 1;
    end;
    n.window := n.window - 1;
  end;

  -- MAC partition: results count down, and the top takes the oldest with its J0
  for i: 0..RESULTS-1 do
    if i < s.results.count & s.results.timer[i] > 0 then
      n.results.timer[i] := s.results.timer[i] - 1;
    end;
  end;
  if s.results.count > 0 & s.results.timer[0] = 0 & !s.tag.valid & s.j0_queue[CMCLASS].count > 0 then
    alias k: s.j0_queue[CMCLASS].entry[0] do
      assert k.id = s.results.epoch[0] & k.generation = s.generation "tag with another epoch's J0";
    end;
    n.tag.valid := true;
    n.tag.epoch := s.results.epoch[0];
    pop_j0(n, CMCLASS);
    pop_result(n);
    n.owed := n.owed - 1;
  end;

  -- FORCED REKEY
  if force & !s.force_request then
    n.force_request := true;
  end;
  if s.switch_pulse then
    n.switch_pulse := false;
    n.force_request := false;
    n.closed := false;
    n.switch_wait := SWITCH_DELAY;
  end;
  if s.switch_wait > 0 then
    n.switch_wait := s.switch_wait - 1;
    if s.switch_wait = 1 then
      n.cm_iss_valid := true;
    end;
  end;
  if s.force_request & !s.switch_pulse & !s.input.valid then
    if s.accept_position > 1 & !s.closed then
      -- close the open epoch with the beats it holds
      n.closed := true;
      push_result(n, 0);
      mark_closing_beat(n, less(s.accept_sequence, 1));
    elsif s.owed = 0 & !s.tag.valid & (s.accept_position = 1 | s.closed) & !s.switch_pulse then
      -- flush the cache-mem fetch and issue state
      for l: LaneId do
        for a: Address do
          if a <= region_size(DATA) then
            free_slot(n.buffer[l].slot[DATA][a]);
          end;
          if a <= region_size(J0) then
            free_slot(n.buffer[l].slot[J0][a]);
          end;
        end;
        n.buffer[l].read[DATA] := n.buffer[l].write[DATA];
        n.buffer[l].read[J0] := n.buffer[l].write[J0];
        n.buffer[l].count[DATA] := 0;
        n.buffer[l].count[J0] := 0;
        undefine n.prefetch[l][CMCLASS].entry;
        n.prefetch[l][CMCLASS].count := 0;
        if FLUSH_DROPS_READS then
          if n.read_request[l].valid & class_of(n.read_request[l].region) = CMCLASS then
            clear_request(n.read_request[l]);
          end;
          if n.read_data[l].valid & class_of(n.read_data[l].region) = CMCLASS then
            clear_block(n.read_data[l]);
          end;
          n.prefetch[l][CMCLASS].reading := 0;
        end;
      end;
      if n.bus.valid & class_of(n.bus.region) = CMCLASS then
        clear_block(n.bus);
        undefine n.bus_lane;
      end;
      -- numbers of blocks left in the lanes no longer matter
      for l: LaneId do
        for i: 0..LATENCY-1 do
          if n.lane[l].stage[i].valid & class_of(n.lane[l].stage[i].region) = CMCLASS then
            n.lane[l].stage[i].id := 0;
          end;
        end;
      end;
      n.order[CMCLASS].count := 0;
      undefine n.order[CMCLASS].lane;
      n.records[CMCLASS].count := 0;
      undefine n.records[CMCLASS].entry;
      clear_request(n.j0_read[CMCLASS]);
      undefine n.j0_read_lane[CMCLASS];
      n.window := 0;
      n.full_once := false;
      n.cm_counter := 0;
      n.epoch_done := false;
      n.cm_iss_valid := false;
      n.generation := 1 - s.generation;
      n.accept_position := 1;
      shift_epoch := 1;
      shift_data := s.cm_issue_id;
      n.cm_issue_epoch := 1;
      n.switch_pulse := true;
    end;
  end;

  -- IO INGRESS
  if io_offer != 0 & s.io_ready then
    n.descriptor[s.descriptor_count].length := io_offer - 1;
    n.descriptor[s.descriptor_count].tlp := s.next_tlp;
    n.descriptor[s.descriptor_count].answered := false;
    n.descriptor_count := s.descriptor_count + 1;
    n.next_tlp := (s.next_tlp + 1) % IDS;
    n.words := n.words + io_offer;
  end;

  -- IO PATH
  if s.descriptor_count > 0 & s.descriptor[0].answered then
    alias d: s.descriptor[0] do
      if !s.header_done then
        if s.headers < HEADERS then
          n.header_done := true;
          n.headers := n.headers + 1;
          n.words := n.words - 1;
          if d.length = 0 then
            n.io_result := IO_GHASH_DELAY + 1;
          end;
        end;
      elsif s.io_beats < d.length then
        if s.order[IOCLASS].count > 0 then
          lane := s.order[IOCLASS].lane[0];
        end;
        if s.order[IOCLASS].count > 0 & s.prefetch[lane][IOCLASS].count > 0 & s.io_out.count < IO_OUTPUT then
          alias k: s.prefetch[lane][IOCLASS].entry[0] do
            assert k.id = d.tlp & k.counter = s.io_beats + 2 "io beat XORed with another block";
          end;
          pop_prefetch(n, lane, IOCLASS);
          pop_order(n, IOCLASS);
          n.io_credit := n.io_credit - 1;
          n.words := n.words - 1;
          alias e: n.io_out.entry[n.io_out.count] do
            e.valid := true;
            e.kind := IODATA_BEAT;
            e.id := d.tlp;
            e.position := s.io_beats + 1;
            e.first := s.io_beats = 0;
            undefine e.epoch;
            undefine e.age;
            undefine e.clean;
          end;
          n.io_out.count := n.io_out.count + 1;
          n.io_beats := s.io_beats + 1;
          if s.io_beats + 1 = d.length then
            n.io_result := IO_GHASH_DELAY + 1;
          end;
        end;
      elsif s.io_result = 1 & s.j0_queue[IOCLASS].count > 0 & s.io_out.count < IO_OUTPUT then
        alias k: s.j0_queue[IOCLASS].entry[0] do
          assert k.id = d.tlp & k.counter = 1 "io MAC with another TLP's J0";
        end;
        pop_j0(n, IOCLASS);
        alias e: n.io_out.entry[n.io_out.count] do
          e.valid := true;
          e.kind := IOMAC;
          e.id := d.tlp;
          e.position := 1;
          e.first := d.length = 0;
          undefine e.epoch;
          undefine e.age;
          undefine e.clean;
        end;
        n.io_out.count := n.io_out.count + 1;
        n.io_result := 0;
        n.header_done := false;
        n.io_j0_read := false;
        n.io_beats := 0;
        pop_descriptor(n);
        n.io_issued := n.io_issued - 1;
      end;
    end;
  end;
  if s.io_result > 1 then
    n.io_result := s.io_result - 1;
  end;

  -- the TLP's J0 is read once its encryption has started and its J0 has been issued
  if s.header_done & !s.io_j0_read & s.records[IOCLASS].count > 0 & !s.j0_read[IOCLASS].valid then
    n.j0_read[IOCLASS].valid := true;
    n.j0_read[IOCLASS].region := IOJ0;
    n.j0_read[IOCLASS].address := s.records[IOCLASS].entry[0].address;
    n.j0_read_lane[IOCLASS] := s.records[IOCLASS].entry[0].lane;
    pop_record(n, IOCLASS);
    n.io_j0_read := true;
  end;

  -- SCHEDULER: io TLP context
  if s.io_state = IDLE & s.io_issued < s.descriptor_count then
    n.io_state := REQUEST;
  elsif s.io_state = REQUEST then
    n.io_state := ANSWER;
  elsif s.io_state = ANSWER then
    n.descriptor[n.io_issued].answered := true;
    n.io_state := ISSUING;
    n.io_counter := 1;
  elsif s.io_state = DONE then
    n.io_state := IDLE;
    n.io_issued := n.io_issued + 1;
    undefine n.io_counter;
  end;
  if s.epoch_done then
    n.epoch_done := false;
  end;

  -- SCHEDULER: the next entry, offered to a lane that is ready and not being offered now
  if n.bus.valid & s.bus.valid then
    -- the offer was taken at this edge
    clear_block(n.bus);
    undefine n.bus_lane;
  end;
  chosen := false;
  for step: 0..LANES-1 do
    if !chosen then
      lane := (s.rotate + step) % LANES;
      if n.lane[lane].busy = 0 & !(s.bus.valid & s.bus_lane = lane) then
        chosen := true;
      end;
    end;
  end;
  if chosen then
    clear_block(block);
    c := CMCLASS;
    if s.cm_iss_valid & !s.epoch_done & !s.force_request & s.window < WINDOW
       & (s.cm_counter != 0 | s.records[CMCLASS].count < J0_RECORDS) then
      block.valid := true;
    elsif s.io_state = ISSUING & !(s.io_counter = 1 & s.records[IOCLASS].count = J0_RECORDS)
          & !(s.io_counter > 1 & s.io_credit = IO_CREDIT) then
      block.valid := true;
      c := IOCLASS;
    elsif s.cm_iss_valid & !s.epoch_done & !s.force_request & s.window < AHEAD
          & (s.cm_counter != 0 | s.records[CMCLASS].count < J0_RECORDS) then
      block.valid := true;
    end;
    if block.valid & c = CMCLASS then
      block.generation := s.generation;
      block.counter := 1;
      if s.cm_counter = 0 then
        block.region := J0;
        block.id := s.cm_issue_epoch;
        n.records[CMCLASS].entry[n.records[CMCLASS].count].lane := lane;
        n.records[CMCLASS].entry[n.records[CMCLASS].count].address := n.buffer[lane].write[J0];
        n.records[CMCLASS].count := n.records[CMCLASS].count + 1;
        n.cm_counter := 1;
      else
        block.region := DATA;
        block.id := s.cm_issue_id;
        n.cm_issue_id := (s.cm_issue_id + 1) % IDS;
        n.order[CMCLASS].lane[n.order[CMCLASS].count] := lane;
        n.order[CMCLASS].count := n.order[CMCLASS].count + 1;
        n.window := n.window + 1;
        if s.cm_counter = EPOCH then
          n.cm_counter := 0;
          n.epoch_done := true;
          n.cm_issue_epoch := (s.cm_issue_epoch + 1) % IDS;
        else
          n.cm_counter := s.cm_counter + 1;
        end;
      end;
    elsif block.valid then
      block.generation := 0;
      block.id := s.descriptor[s.io_issued].tlp;
      block.counter := s.io_counter;
      if s.io_counter = 1 then
        block.region := IOJ0;
        n.records[IOCLASS].entry[n.records[IOCLASS].count].lane := lane;
        n.records[IOCLASS].entry[n.records[IOCLASS].count].address := n.buffer[lane].write[IOJ0];
        n.records[IOCLASS].count := n.records[IOCLASS].count + 1;
      else
        block.region := IODATA;
        n.order[IOCLASS].lane[n.order[IOCLASS].count] := lane;
        n.order[IOCLASS].count := n.order[IOCLASS].count + 1;
        n.io_credit := n.io_credit + 1;
      end;
      if s.io_counter = s.descriptor[s.io_issued].length + 1 then
        n.io_state := DONE;
      else
        n.io_counter := s.io_counter + 1;
      end;
    end;
    if block.valid then
      block.address := n.buffer[lane].write[block.region];
      alias slot: n.buffer[lane].slot[block.region][block.address] do
        assert slot.state = FREE "region overflow: a slot is reused before it is read";
        slot.state := PENDING;
        slot.generation := block.generation;
        slot.id := block.id;
        slot.counter := block.counter;
      end;
      n.bus := block;
      n.bus_lane := lane;
      n.rotate := (lane + 1) % LANES;
      advance_write(n, lane, block.region);
    end;
  end;
  if n.window = WINDOW then
    n.full_once := true;
  end;

  -- READY FLOPS
  beats := 0;
  if n.output.valid then beats := beats + 1; end;
  if n.skid.valid then beats := beats + 1; end;
  if n.input.valid then beats := beats + 1; end;
  beats := beats + n.cipher.count + 1;
  n.cm_ready := !n.force_request & n.full_once & beats <= BEATS_AHEAD
                & keystream_ready(n, (n.input.valid ? 2 : 1))
                & !((n.owed > 0 | n.tag.valid) & n.accept_position > TAG_BEATS);
  n.io_ready := HOLD_WORDS - n.words >= 4 & DESCRIPTORS - n.descriptor_count >= 2;

  renumber(n, DATA_ID, shift_data);
  renumber(n, EPOCH_ID, shift_epoch);
  renumber(n, TLP_ID, shift_tlp);
  renumber_sequence(n, shift_sequence);
  s := n;
end;

-- START

ruleset mode: Mode do startstate
begin
  undefine s;
  s.mode := mode;
  s.left := false;
  s.released := false;
  for l: LaneId do
    for i: 0..LATENCY-1 do
      clear_block(s.lane[l].stage[i]);
    end;
    s.lane[l].busy := 0;
    for r: Region do
      for a: Address do
        free_slot(s.buffer[l].slot[r][a]);
      end;
      s.buffer[l].write[r] := 0;
      s.buffer[l].read[r] := 0;
      s.buffer[l].count[r] := 0;
    end;
    clear_request(s.read_request[l]);
    clear_block(s.read_data[l]);
    for c: Class do
      s.prefetch[l][c].count := 0;
      s.prefetch[l][c].reading := 0;
    end;
  end;
  for c: Class do
    clear_request(s.j0_read[c]);
    s.j0_queue[c].count := 0;
    s.order[c].count := 0;
    s.records[c].count := 0;
  end;
  clear_block(s.bus);
  s.rotate := 0;
  s.generation := 0;
  s.cm_counter := 0;
  s.cm_issue_epoch := 0;
  s.cm_issue_id := 0;
  s.window := 0;
  s.epoch_done := false;
  s.cm_iss_valid := true;
  s.switch_wait := 0;
  s.io_state := IDLE;
  s.io_issued := 0;
  s.io_credit := 0;

  s.cm_ready := false;
  s.full_once := false;
  clear_beat(s.input);
  s.accept_sequence := 0;
  s.accept_position := 1;
  s.cipher.count := 0;
  for i: 0..CIPHER_QUEUE-1 do
    clear_beat(s.cipher.entry[i]);
  end;
  s.results.count := 0;
  s.owed := 0;
  s.tag.valid := false;

  s.force_request := false;
  s.closed := false;
  s.switch_pulse := false;

  s.io_ready := true;
  s.words := 0;
  s.descriptor_count := 0;
  s.next_tlp := 0;
  s.header_done := false;
  s.io_j0_read := false;
  s.io_beats := 0;
  s.io_result := 0;
  s.headers := 0;
  s.io_out.count := 0;
  for i: 0..IO_OUTPUT-1 do
    clear_beat(s.io_out.entry[i]);
  end;

  clear_beat(s.output);
  clear_beat(s.skid);

  s.out_owed := 0;
  s.out_io_beats := 0;
end; end;

-- blocks of the previous generation still in a lane
function stale_in_lanes(): boolean;
begin
  for l: LaneId do
    for i: 0..LATENCY-1 do
      if s.lane[l].stage[i].valid & class_of(s.lane[l].stage[i].region) = CMCLASS
         & s.lane[l].stage[i].generation != s.generation then
        return true;
      end;
    end;
  end;
  return false;
end;

-- INPUTS OF ONE CYCLE
-- A forced rekey needs an arm over the register crossing, so two of them are far apart:
-- the next one comes only after the window has refilled and the lanes have drained.

ruleset cm_valid: boolean; io_offer: 0..2; ct_ready: boolean; force: boolean do
  rule "cycle"
    (s.mode = REKEY -> io_offer = 0 & !(force & (s.force_request | !s.full_once | stale_in_lanes())))
    & (s.mode = LOADED -> cm_valid & io_offer != 0 & !force & (s.released -> ct_ready))
  ==>
  begin
    cycle(cm_valid, io_offer, ct_ready, force);
  end;
end;

-- PROPERTIES

liveness "everything drains"
  s.mode = LOADED
  | (!s.input.valid & s.cipher.count = 0 & s.owed = 0 & !s.tag.valid & s.descriptor_count = 0
     & !s.output.valid & !s.skid.valid);

liveness "cache-mem is taken again"
  s.cm_ready;

liveness "cache-mem beats leave"
  s.mode = REKEY | (s.left & s.left_kind = CMDATA);

liveness "tags leave"
  s.mode = REKEY | (s.left & s.left_kind = CMTAG);

liveness "io MACs leave"
  s.mode = REKEY | (s.left & s.left_kind = IOMAC);
