-- Queue manager lists with every operation taken as one atomic message

const
  STATION_COUNT: 2;
  SPARE_NODES: 3;
  NODE_COUNT: STATION_COUNT + SPARE_NODES;
  NIL: NODE_COUNT;
  CHANNEL_DEPTH: 2;
  SEQUENCE_COUNT: 4;

type
  Station: 0..STATION_COUNT - 1;
  Node: 0..NODE_COUNT - 1;
  Link: 0..NODE_COUNT;
  Count: 0..SPARE_NODES;
  Sequence: 0..SEQUENCE_COUNT - 1;
  Depth: 0..CHANNEL_DEPTH;

  Frame: record
    station: Station;
    sequence: Sequence;
  end;

  -- link and frame are undefined while a node has no use for them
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

  Request: record
    kind: Kind;
    station: Station;
    admit: boolean;
    frame: Frame;
  end;

  ShadowList: record
    length: Count;
    frames: array [Count] of Sequence;
  end;

var
  pool: array [Node] of Cell;
  queue_table: array [Station] of QueueRecord;
  free_head: Link;
  free_count: Count;

  channel: array [0..CHANNEL_DEPTH - 1] of Request;
  channel_length: Depth;

  shadow: array [Station] of ShadowList;
  next_sequence: array [Station] of Sequence;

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

function EnqueuesInFlight(): Depth;
var total: Depth;
begin
  total := 0;
  for position: 0..CHANNEL_DEPTH - 1 do
    if position < channel_length & channel[position].kind = ENQUEUE then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Request channel

procedure Send(request: Request);
begin
  assert channel_length < CHANNEL_DEPTH "channel overflow";
  channel[channel_length] := request;
  channel_length := channel_length + 1;
end;

procedure DropFront();
begin
  for position: 0..CHANNEL_DEPTH - 2 do
    channel[position] := channel[position + 1];
  end;
  channel_length := channel_length - 1;
  undefine channel[channel_length];
end;

-- Operations

procedure Enqueue(station: Station; frame: Frame);
var reserved: Node;
var popped: Node;
begin
  if free_head = NIL then
    error "enqueue arrived with no free node";
  end;
  reserved := queue_table[station].tail;
  popped := free_head;

  free_head := pool[popped].link;
  undefine pool[popped].link;

  pool[reserved].frame := frame;
  pool[reserved].link := popped;

  queue_table[station].tail := popped;
  queue_table[station].count := queue_table[station].count + 1;
  ShadowAppend(station, frame.sequence);
end;

procedure Release(station: Station; admit: boolean);
var head: Node;
var frame: Frame;
begin
  if queue_table[station].count = 0 then
    assert shadow[station].length = 0 "release found a list empty that holds frames";
    return;
  end;
  assert shadow[station].length > 0 "release found frames in a list that is empty";
  if !admit then
    return;
  end;

  head := queue_table[station].head;
  frame := pool[head].frame;
  if frame.station != station | frame.sequence != shadow[station].frames[0] then
    error "released frame is not the one enqueued first";
  end;

  queue_table[station].head := pool[head].link;
  queue_table[station].count := queue_table[station].count - 1;

  pool[head].link := free_head;
  undefine pool[head].frame;
  free_head := head;
  free_count := free_count + 1;

  ShadowRemoveHead(station);
  assert (queue_table[station].count = 0) = (shadow[station].length = 0) "last flag disagrees with the shadow";
end;

procedure Flush(station: Station);
var head: Node;
var reserved: Node;
var successor: Link;
var node: Link;
begin
  -- an empty list must write nothing, because the reserved node's link is stale
  if queue_table[station].count = 0 then
    return;
  end;

  head := queue_table[station].head;
  reserved := queue_table[station].tail;
  successor := pool[head].link;

  node := head;
  while node != reserved do
    undefine pool[node].frame;
    node := pool[node].link;
  end;

  pool[reserved].link := free_head;
  free_head := successor;
  undefine pool[head].link;

  free_count := free_count + queue_table[station].count;
  queue_table[station].tail := head;
  queue_table[station].count := 0;
  ShadowClear(station);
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
    shadow[station].length := 0;
    undefine shadow[station].frames;
    next_sequence[station] := 0;
  end;

  free_head := STATION_COUNT;
  free_count := SPARE_NODES;
  channel_length := 0;
  undefine channel;
end;

-- Requests from the ports

ruleset station: Station do
  rule "host enqueue"
    free_count > 0 & channel_length < CHANNEL_DEPTH
  ==>
  var request: Request;
  begin
    request.kind := ENQUEUE;
    request.station := station;
    request.admit := false;
    request.frame.station := station;
    request.frame.sequence := next_sequence[station];
    next_sequence[station] := (next_sequence[station] + 1) % SEQUENCE_COUNT;
    free_count := free_count - 1;
    Send(request);
  end;

  ruleset admit: boolean do
    rule "MAC release"
      channel_length < CHANNEL_DEPTH
    ==>
    var request: Request;
    begin
      request.kind := RELEASE;
      request.station := station;
      request.admit := admit;
      undefine request.frame;
      Send(request);
    end;
  end;

  rule "AHB flush"
    channel_length < CHANNEL_DEPTH
  ==>
  var request: Request;
  begin
    request.kind := FLUSH;
    request.station := station;
    request.admit := false;
    undefine request.frame;
    Send(request);
  end;
end;

-- Queue manager takes the oldest request

rule "queue manager"
  channel_length > 0
==>
var request: Request;
begin
  request := channel[0];
  DropFront();
  switch request.kind
  case ENQUEUE:
    Enqueue(request.station, request.frame);
  case RELEASE:
    Release(request.station, request.admit);
  case FLUSH:
    Flush(request.station);
  else
    error "unexpected request";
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

invariant "free-node counter equals the free list less enqueues accepted and not yet done"
  free_count + EnqueuesInFlight() = FreeListLength();

-- dma_ready must come back from any state, so a full pool never stalls the host for good
liveness "dma_ready"
  free_count > 0;
