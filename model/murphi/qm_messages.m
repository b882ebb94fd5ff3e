-- SIZE
const
  QUEUES : 2;
  PARTITIONS : 2;
  CELLS_PER_PARTITION : 3;        -- partition 1 owns the last two cells only
  CELLS : 5;
  ENTRIES : 1;                    -- eviction entries per partition
  BUS_DEPTH : 6;                  -- messages in flight each way per partition

-- TYPES
type
  queue_t : 0..QUEUES-1;
  part_t : 0..PARTITIONS-1;
  cell_t : 0..CELLS-1;
  occupancy_t : 0..CELLS;
  kind_t : enum { UNLINK, ACK, LINK_WRITE, TAKE, RESPONSE, SUPPLY, CREDIT };
  stage_t : enum { NONE, ANSWERED, RELEASED };

  message_t : record
    kind : kind_t;
    cell : cell_t;                -- unlinked, linked, supplied or acknowledged cell
    next : cell_t;                -- link write data, response next pointer
    queue : queue_t;
    evict : boolean;
  end;

  bus_t : record
    count : 0..BUS_DEPTH;
    slot : array [0..BUS_DEPTH-1] of message_t;
  end;

var
  -- top
  head : array [queue_t] of cell_t;
  tail : array [queue_t] of cell_t;
  live : array [queue_t] of occupancy_t;
  busy : array [queue_t] of boolean;
  pool : array [part_t] of cell_t;
  credit : array [part_t] of 0..ENTRIES;

  -- buses, in order, one way each
  down : array [part_t] of bus_t;
  up : array [part_t] of bus_t;

  -- partitions
  link : array [cell_t] of cell_t;
  free : array [cell_t] of boolean;
  owed : array [part_t] of 0..1;
  hold : array [cell_t] of stage_t;
  held_evict : array [cell_t] of boolean;
  answered : array [part_t] of array [0..CELLS_PER_PARTITION-1] of cell_t;
  answers : array [part_t] of 0..CELLS_PER_PARTITION;

  -- reference: admitted cells of each queue in order
  queued : array [queue_t] of array [0..CELLS-1] of cell_t;
  length : array [queue_t] of occupancy_t;

-- HELPERS
function owner(c : cell_t) : part_t;
begin
  return c / CELLS_PER_PARTITION;
end;

function first_spare(q : queue_t) : cell_t;
begin
  return (q % PARTITIONS) * CELLS_PER_PARTITION + q / PARTITIONS;
end;

function entries(p : part_t) : occupancy_t;
var count : occupancy_t;
begin
  count := 0;
  for c : cell_t do
    if owner(c) = p & hold[c] != NONE then
      if held_evict[c] then count := count + 1; end;
    end;
  end;
  return count;
end;

procedure send(var b : bus_t; m : message_t);
begin
  assert b.count < BUS_DEPTH "more messages in flight than the model holds";
  b.slot[b.count] := m;
  b.count := b.count + 1;
end;

procedure receive(var b : bus_t; var m : message_t);
begin
  m := b.slot[0];
  for k : 0..BUS_DEPTH-1 do
    if k + 1 < b.count then
      b.slot[k] := b.slot[k+1];
    else
      undefine b.slot[k];
    end;
  end;
  b.count := b.count - 1;
end;

procedure pop_queued(q : queue_t);
begin
  for k : 0..CELLS-1 do
    if k + 1 < length[q] then
      queued[q][k] := queued[q][k+1];
    else
      undefine queued[q][k];
    end;
  end;
  length[q] := length[q] - 1;
end;

-- START
startstate "after the sweep"
begin
  undefine down;
  undefine up;
  undefine link;
  undefine pool;
  undefine held_evict;
  undefine answered;
  undefine queued;

  for c : cell_t do
    free[c] := true;
    hold[c] := NONE;
  end;
  for q : queue_t do
    head[q] := first_spare(q);
    tail[q] := first_spare(q);
    free[first_spare(q)] := false;
    live[q] := 0;
    busy[q] := false;
    length[q] := 0;
  end;
  for p : part_t do
    credit[p] := ENTRIES;
    owed[p] := 1;
    answers[p] := 0;
    down[p].count := 0;
    up[p].count := 0;
  end;
end;

-- TOP
ruleset q : queue_t; p : part_t do
rule "admit"
  !isundefined(pool[p])
==>
var
  m : message_t;
  spare : cell_t;
begin
  spare := tail[q];
  tail[q] := pool[p];

  undefine m;
  m.kind := TAKE;
  send(down[p], m);

  m.kind := LINK_WRITE;
  m.cell := spare;
  m.next := pool[p];
  send(down[owner(spare)], m);
  undefine pool[p];

  live[q] := live[q] + 1;
  queued[q][length[q]] := spare;
  length[q] := length[q] + 1;
end;
end;

ruleset q : queue_t; evict : boolean do
rule "issue unlink"
  !busy[q] & live[q] > 0 & (!evict | credit[owner(head[q])] > 0)
==>
var m : message_t;
begin
  busy[q] := true;
  live[q] := live[q] - 1;
  if evict then
    credit[owner(head[q])] := credit[owner(head[q])] - 1;
  end;

  undefine m;
  m.kind := UNLINK;
  m.cell := head[q];
  m.queue := q;
  m.evict := evict;
  send(down[owner(head[q])], m);
end;
end;

ruleset p : part_t do
rule "top takes a message"
  up[p].count > 0
==>
var
  m : message_t;
  ack : message_t;
  q : queue_t;
begin
  receive(up[p], m);
  switch m.kind
  case RESPONSE:
    q := m.queue;
    assert busy[q] "response for a queue with no unlink in flight";
    assert m.cell = head[q] "response for a cell that is not the head";
    if length[q] > 0 then
      assert m.next = queued[q][0] "new head is not the next cell of the queue";
    else
      assert m.next = tail[q] "new head of an emptied queue is not its spare";
    end;
    head[q] := m.next;
    busy[q] := false;

    undefine ack;
    ack.kind := ACK;
    ack.cell := m.cell;
    send(down[p], ack);

  case SUPPLY:
    assert isundefined(pool[p]) "free pointer supplied with no take outstanding";
    pool[p] := m.cell;

  case CREDIT:
    assert credit[p] < ENTRIES "eviction credit returned with none outstanding";
    credit[p] := credit[p] + 1;

  else
    error "message that the top does not take";
  end;
end;
end;

-- PARTITION
ruleset p : part_t do
rule "partition takes a message"
  down[p].count > 0
==>
var
  m : message_t;
  response : message_t;
  c : cell_t;
begin
  receive(down[p], m);
  switch m.kind
  case LINK_WRITE:
    c := m.cell;
    assert owner(c) = p "link write sent to a partition that does not own the cell";
    assert hold[c] = NONE "link write to a cell that the tracker holds";
    assert !free[c] "link write to a cell on the free list";
    link[c] := m.next;

  case UNLINK:
    c := m.cell;
    assert owner(c) = p "unlink sent to a partition that does not own the cell";
    assert hold[c] = NONE "unlink names a cell that the tracker holds";
    if m.evict then
      assert entries(p) < ENTRIES "unlink with no free tracker entry";
    end;
    assert !isundefined(link[c]) "link read returns a word that was never written";
    assert length[m.queue] > 0 & queued[m.queue][0] = c "unlinked cell is not the oldest of its queue";
    pop_queued(m.queue);
    hold[c] := ANSWERED;
    held_evict[c] := m.evict;
    answered[p][answers[p]] := c;
    answers[p] := answers[p] + 1;

    undefine response;
    response.kind := RESPONSE;
    response.cell := c;
    response.next := link[c];
    response.queue := m.queue;
    response.evict := m.evict;
    send(up[p], response);

  case ACK:
    assert answers[p] > 0 "acknowledgement with no response waiting";
    assert answered[p][0] = m.cell "acknowledgement out of response order";
    for k : 0..CELLS_PER_PARTITION-1 do
      if k + 1 < answers[p] then
        answered[p][k] := answered[p][k+1];
      else
        undefine answered[p][k];
      end;
    end;
    answers[p] := answers[p] - 1;
    hold[m.cell] := RELEASED;

  case TAKE:
    assert owed[p] = 0 "take beyond the pool depth";
    owed[p] := 1;

  else
    error "message that the partition does not take";
  end;
end;
end;

ruleset c : cell_t do
rule "recycle after the drain"
  hold[c] = RELEASED
==>
var m : message_t;
begin
  hold[c] := NONE;
  free[c] := true;
  undefine link[c];
  if held_evict[c] then
    undefine m;
    m.kind := CREDIT;
    send(up[owner(c)], m);
  end;
  undefine held_evict[c];
end;
end;

ruleset c : cell_t do
rule "supply a free pointer"
  owed[owner(c)] = 1 & free[c]
==>
var m : message_t;
begin
  free[c] := false;
  owed[owner(c)] := 0;
  undefine m;
  m.kind := SUPPLY;
  m.cell := c;
  send(up[owner(c)], m);
end;
end;

-- CHECKS
function places(c : cell_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  if free[c] then count := count + 1; end;
  if hold[c] != NONE then count := count + 1; end;
  for p : part_t do
    if !isundefined(pool[p]) then
      if pool[p] = c then count := count + 1; end;
    end;
    for k : 0..BUS_DEPTH-1 do
      if k < up[p].count then
        if up[p].slot[k].kind = SUPPLY & up[p].slot[k].cell = c then count := count + 1; end;
      end;
    end;
  end;
  for q : queue_t do
    if tail[q] = c then count := count + 1; end;
    for k : 0..CELLS-1 do
      if k < length[q] then
        if queued[q][k] = c then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

invariant "every cell is in exactly one place"
  forall c : cell_t do places(c) = 1 end;

liveness "drains when traffic stops"
  (forall p : part_t do
     down[p].count = 0 & up[p].count = 0 & credit[p] = ENTRIES
     & (!isundefined(pool[p]) | !(exists c : cell_t do owner(c) = p & free[c] end))
   end)
  & (forall c : cell_t do hold[c] = NONE end);
