-- Queue manager operation pipeline, one rule per clock edge

const
  STATION_COUNT: 2;
  SPARE_NODES: 3;
  NODE_COUNT: STATION_COUNT + SPARE_NODES;
  NIL: NODE_COUNT;
  NONE: STATION_COUNT;
  -- One tag bit per frame, alternating per station, keeps the run under five minutes.
  SEQUENCE_COUNT: 2;
  -- longest waits at this size, in slots lost to other operations
  ENQUEUE_WAIT_LIMIT: 5;
  FLUSH_WAIT_LIMIT: 8;

type
  Station: 0..STATION_COUNT - 1;
  Offer: 0..STATION_COUNT;
  Node: 0..NODE_COUNT - 1;
  Link: 0..NODE_COUNT;
  Count: 0..SPARE_NODES;
  Sequence: 0..SEQUENCE_COUNT - 1;
  Age: 0..4;
  Wait: 0..FLUSH_WAIT_LIMIT;

  Frame: record
    station: Station;
    sequence: Sequence;
  end;

  Cell: record
    link: Link;
    frame: Frame;
  end;

  QueueRecord: record
    head: Node;
    tail: Node;
    count: Count;
  end;

  Kind: enum { ENQUEUE, RELEASE, FLUSH };
  Outcome: enum { GRANTED, EMPTY, REFUSED, DONE };

  -- fields are defined only from the edge that fills them
  Operation: record
    valid: boolean;
    kind: Kind;
    station: Station;
    frame: Frame;
    entry: QueueRecord;
    node: Node;
    outcome: Outcome;
  end;

  Held: record
    valid: boolean;
    station: Station;
    frame: Frame;
  end;

  ShadowList: record
    length: Count;
    frames: array [Count] of Sequence;
  end;

var
  -- macros and their read data, valid only in the cycle after the read
  pool: array [Node] of Cell;
  queue_table: array [Station] of QueueRecord;
  pool_read_data: Cell;
  table_read_data: QueueRecord;

  -- registers
  accepting: boolean;
  stage: array [Age] of Operation;
  free_head: Link;
  free_count: Count;
  returned: Count;
  held: Held;
  flush_valid: boolean;
  flush_station: Station;
  yield: boolean;

  -- abstract lists and starvation counters
  shadow: array [Station] of ShadowList;
  next_sequence: array [Station] of Sequence;
  held_wait: Wait;
  flush_wait: Wait;

-- Shadow lists

procedure ShadowAppend(station: Station; sequence: Sequence);
begin
  assert shadow[station].length < SPARE_NODES "shadow list overflow";
  shadow[station].frames[shadow[station].length] := sequence;
  shadow[station].length := shadow[station].length + 1;
end;

procedure ShadowRemoveHead(station: Station);
begin
  for position: Count do
    if position + 1 < shadow[station].length then
      shadow[station].frames[position] := shadow[station].frames[position + 1];
    end;
  end;
  shadow[station].length := shadow[station].length - 1;
  undefine shadow[station].frames[shadow[station].length];
end;

procedure ShadowClear(station: Station);
begin
  shadow[station].length := 0;
  undefine shadow[station].frames;
end;

-- Stage E4: the only edge that writes

procedure Commit(var operation: Operation; admit: boolean; var pool_writes: 0..2; var table_writes: 0..2);
var entry: QueueRecord;
var head: Node;
var successor: Link;
var node: Link;
begin
  entry := operation.entry;
  switch operation.kind

  case ENQUEUE:
    pool[entry.tail].frame := operation.frame;
    pool[entry.tail].link := operation.node;
    pool_writes := pool_writes + 1;
    free_head := pool_read_data.link;
    undefine pool[operation.node].link;
    entry.tail := operation.node;
    entry.count := entry.count + 1;
    queue_table[operation.station] := entry;
    table_writes := table_writes + 1;
    ShadowAppend(operation.station, operation.frame.sequence);
    operation.outcome := DONE;

  case RELEASE:
    if entry.count = 0 then
      assert shadow[operation.station].length = 0 "EMPTY returned for a list that holds frames";
      operation.outcome := EMPTY;
    elsif !admit then
      operation.outcome := REFUSED;
    else
      head := operation.node;
      assert head = entry.head "pool read a node that is not the head";
      assert shadow[operation.station].length > 0 "frame granted from a list that is empty";
      operation.frame := pool_read_data.frame;
      if operation.frame.station != operation.station | operation.frame.sequence != shadow[operation.station].frames[0] then
        error "released frame is not the one enqueued first";
      end;
      pool[head].link := free_head;
      undefine pool[head].frame;
      pool_writes := pool_writes + 1;
      free_head := head;
      returned := 1;
      entry.head := pool_read_data.link;
      entry.count := entry.count - 1;
      queue_table[operation.station] := entry;
      table_writes := table_writes + 1;
      ShadowRemoveHead(operation.station);
      assert (entry.count = 0) = (shadow[operation.station].length = 0) "last flag disagrees with the shadow";
      operation.outcome := GRANTED;
    end;

  case FLUSH:
    -- an empty list writes nothing, because the reserved node's link is stale
    if entry.count != 0 then
      head := operation.node;
      successor := pool_read_data.link;
      -- idle fields of the flushed nodes
      node := head;
      while node != entry.tail do
        undefine pool[node].frame;
        node := pool[node].link;
      end;
      pool[entry.tail].link := free_head;
      pool_writes := pool_writes + 1;
      free_head := successor;
      undefine pool[head].link;
      returned := entry.count;
      entry.tail := head;
      entry.count := 0;
      queue_table[operation.station] := entry;
      table_writes := table_writes + 1;
      ShadowClear(operation.station);
    end;
    operation.outcome := DONE;
  end;

  operation.entry := entry;
  undefine operation.node;
end;

-- Stage E3: forward from the operation one slot ahead, then read the pool

procedure PoolRead(var operation: Operation; ahead: Operation; var pool_reads: 0..2);
var address: Link;
begin
  if ahead.valid & ahead.station = operation.station then
    operation.entry := ahead.entry;
  end;

  if operation.kind = ENQUEUE then
    address := free_head;
    if address = NIL then
      error "enqueue reached the pool read with no free node";
    end;
  elsif operation.entry.count != 0 then
    address := operation.entry.head;
  else
    address := NIL;
  end;

  if address != NIL then
    pool_read_data := pool[address];
    operation.node := address;
    pool_reads := pool_reads + 1;
  end;
end;

function Enter(kind: Kind; station: Station; frame: Frame): Operation;
var operation: Operation;
begin
  undefine operation;
  operation.valid := true;
  operation.kind := kind;
  operation.station := station;
  if kind = ENQUEUE then
    operation.frame := frame;
  end;
  return operation;
end;

function Idle(): Operation;
var operation: Operation;
begin
  undefine operation;
  operation.valid := false;
  return operation;
end;

procedure Shift();
begin
  for age: Age do
    if age < 4 then
      stage[4 - age] := stage[3 - age];
    end;
  end;
  stage[0] := Idle();
end;

-- Start state after the initialization pass

startstate "initialized"
  for node: Node do
    undefine pool[node].frame;
    if node < STATION_COUNT then
      undefine pool[node].link;
    elsif node = NODE_COUNT - 1 then
      pool[node].link := NIL;
    else
      pool[node].link := node + 1;
    end;
  end;

  for station: Station do
    queue_table[station].head := station;
    queue_table[station].tail := station;
    queue_table[station].count := 0;
    ShadowClear(station);
    next_sequence[station] := 0;
  end;

  undefine pool_read_data;
  undefine table_read_data;
  accepting := true;
  for age: Age do
    stage[age] := Idle();
  end;
  free_head := STATION_COUNT;
  free_count := SPARE_NODES;
  returned := 0;
  held.valid := false;
  undefine held.station;
  undefine held.frame;
  flush_valid := false;
  undefine flush_station;
  yield := false;
  held_wait := 0;
  flush_wait := 0;
end;

-- Odd edges: E1 queue-table read, E3 pool read, E5 response

rule "odd edge"
  !accepting
==>
var pool_reads: 0..2;
var table_reads: 0..2;
begin
  pool_reads := 0;
  table_reads := 0;

  if stage[0].valid then
    table_read_data := queue_table[stage[0].station];
    table_reads := table_reads + 1;
  end;

  if stage[2].valid then
    PoolRead(stage[2], stage[4], pool_reads);
  end;

  assert pool_reads <= 1 & table_reads <= 1 "two reads of one macro in a cycle";

  Shift();
  accepting := true;
end;

-- Accepting edges: E0 arbitration, E2 record capture, E4 writes

-- A waiting flush holds dma_ready low as well as a held enqueue does. Without that, a host that
-- always has an enqueue ready takes every slot that releases leave, and the flush never gets one.
function EnqueueReady(): boolean;
begin
  return free_count > 0 & !held.valid & !flush_valid;
end;

-- yield is set at E4 of a release that was not granted, so the slot it gives away is the one
-- accepted at that release's E6
function YieldSlot(): boolean;
begin
  return yield & (held.valid | flush_valid);
end;

ruleset release_offer: Offer; enqueue_offer: Offer; flush_offer: Offer; admit: boolean do
rule "accepting edge"
  accepting
  & (release_offer = NONE | !YieldSlot())
  & (enqueue_offer = NONE | EnqueueReady())
  & (flush_offer = NONE | !flush_valid)
  & (!admit | stage[3].valid & stage[3].kind = RELEASE & stage[3].entry.count > 0)
==>
var pool_writes: 0..2;
var table_writes: 0..2;
var frame: Frame;
var entered: Operation;
begin
  pool_writes := 0;
  table_writes := 0;

  -- E2 capture
  if stage[1].valid then
    stage[1].entry := table_read_data;
  end;

  -- Nodes returned at the last E4 reach the counter at E5, after the ready for this edge was
  -- registered, so they count only from the next edge.
  free_count := free_count + returned;
  returned := 0;

  -- E4 writes
  yield := false;
  if stage[3].valid then
    Commit(stage[3], admit, pool_writes, table_writes);
    yield := stage[3].kind = RELEASE & stage[3].outcome != GRANTED;
  end;
  assert pool_writes <= 1 & table_writes <= 1 "two writes of one macro in a cycle";

  -- AHB flush request, seen from this slot on
  if flush_offer != NONE then
    flush_valid := true;
    flush_station := flush_offer;
  end;

  -- DMA handshake
  undefine frame;
  if enqueue_offer != NONE then
    frame.station := enqueue_offer;
    frame.sequence := next_sequence[enqueue_offer];
    next_sequence[enqueue_offer] := (next_sequence[enqueue_offer] + 1) % SEQUENCE_COUNT;
    free_count := free_count - 1;
  end;

  -- E0 slot
  undefine entered;
  entered.valid := false;
  if release_offer != NONE then
    entered := Enter(RELEASE, release_offer, frame);
  elsif held.valid then
    entered := Enter(ENQUEUE, held.station, held.frame);
    held.valid := false;
    undefine held.station;
    undefine held.frame;
    held_wait := 0;
  elsif enqueue_offer != NONE then
    entered := Enter(ENQUEUE, enqueue_offer, frame);
  elsif flush_valid then
    entered := Enter(FLUSH, flush_station, frame);
    flush_valid := false;
    undefine flush_station;
    flush_wait := 0;
  end;

  -- enqueue accepted at this edge that lost the slot
  if enqueue_offer != NONE & !(entered.valid & entered.kind = ENQUEUE) then
    held.valid := true;
    held.station := enqueue_offer;
    held.frame := frame;
  end;

  -- waits count slots lost to other operations
  if held.valid then
    if held_wait = ENQUEUE_WAIT_LIMIT then
      error "a held enqueue waited too long for a slot";
    end;
    held_wait := held_wait + 1;
  end;
  if flush_valid then
    if flush_wait = FLUSH_WAIT_LIMIT then
      error "a flush waited too long for a slot";
    end;
    flush_wait := flush_wait + 1;
  end;

  Shift();
  stage[0] := entered;
  undefine table_read_data;
  undefine pool_read_data;
  accepting := false;
end;
end;

-- Ownership, data and order

function FreeListLength(): 0..NODE_COUNT + 1;
var node: Link;
var length: 0..NODE_COUNT + 1;
begin
  node := free_head;
  length := 0;
  while node != NIL & length <= NODE_COUNT do
    length := length + 1;
    if isundefined(pool[node].link) then
      return NODE_COUNT + 1;
    end;
    node := pool[node].link;
  end;
  return length;
end;

function EnqueuesWaiting(): 0..4;
var total: 0..4;
begin
  total := held.valid ? 1 : 0;
  for age: Age do
    if age < 4 & stage[age].valid then
      if stage[age].kind = ENQUEUE then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function OwnershipHolds(): boolean;
var owners: array [Node] of 0..NODE_COUNT + 1;
var node: Link;
var steps: 0..NODE_COUNT + 1;
begin
  for other: Node do
    owners[other] := 0;
  end;

  for station: Station do
    node := queue_table[station].head;
    for position: Count do
      if position < queue_table[station].count then
        owners[node] := owners[node] + 1;
        if isundefined(pool[node].link) then
          return false;
        end;
        node := pool[node].link;
        if node = NIL then
          return false;
        end;
      end;
    end;
    if node != queue_table[station].tail then
      return false;
    end;
    owners[node] := owners[node] + 1;
  end;

  node := free_head;
  steps := 0;
  while node != NIL do
    if steps = NODE_COUNT then
      return false;
    end;
    owners[node] := owners[node] + 1;
    steps := steps + 1;
    if isundefined(pool[node].link) then
      return false;
    end;
    node := pool[node].link;
  end;

  return forall other: Node do owners[other] = 1 end;
end;

function ListsMatchShadow(): boolean;
var node: Node;
begin
  for station: Station do
    if queue_table[station].count != shadow[station].length then
      return false;
    end;
    if (queue_table[station].count = 0) != (queue_table[station].head = queue_table[station].tail) then
      return false;
    end;
    node := queue_table[station].head;
    for position: Count do
      if position < queue_table[station].count then
        if isundefined(pool[node].frame.sequence) then
          return false;
        end;
        if pool[node].frame.station != station | pool[node].frame.sequence != shadow[station].frames[position] then
          return false;
        end;
        node := pool[node].link;
      end;
    end;
  end;
  return true;
end;

invariant "every node is in exactly one list, the free list or reserved by exactly one station"
  OwnershipHolds();

invariant "lists hold the frames enqueued, per station in order"
  ListsMatchShadow();

invariant "free-node counter equals the free list less enqueues accepted and not yet written"
  free_count + returned + EnqueuesWaiting() = FreeListLength();
