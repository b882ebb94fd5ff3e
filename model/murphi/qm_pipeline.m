-- SIZE
const
  QUEUES : 2;
  CELLS : 5;
  ENTRIES : 1;                    -- eviction entries of the partition
  REQUEST_DEPTH : 2;
  DRAIN_CYCLES : 1;
  LINK_WRITE_STAGES : 1;          -- registers after the launch, the last is the capture
  STAGES : 4;                     -- head read, partition capture, link read, top capture
  ACK_DEPTH : 3;
  PENDING_DEPTH : REQUEST_DEPTH + STAGES;

-- TYPES
type
  queue_t : 0..QUEUES-1;
  queue_input_t : 0..QUEUES;      -- QUEUES is an idle input
  cell_t : scalarset(CELLS);
  occupancy_t : 0..CELLS;
  kind_t : enum { DEQUEUE, EVICT, EMPTY };
  stage_t : enum { NONE, READ, ANSWERED, DRAINING };

  unlink_t : record
    valid : boolean;
    kind : kind_t;
    queue : queue_t;
    cell : cell_t;
    next : cell_t;
  end;

  arrival_t : record
    valid : boolean;
    queue : queue_t;
    spare : cell_t;
  end;

  link_write_t : record
    valid : boolean;
    cell : cell_t;
    next : cell_t;
  end;

  hold_t : record
    stage : stage_t;
    evict : boolean;
    timer : 0..DRAIN_CYCLES;
  end;

  state_t : record
    -- top tables and unlink control
    head : array [queue_t] of cell_t;
    tail : array [queue_t] of cell_t;
    live : array [queue_t] of occupancy_t;
    busy : array [queue_t] of boolean;
    credit : 0..ENTRIES;
    request : array [0..REQUEST_DEPTH-1] of queue_t;
    requests : 0..REQUEST_DEPTH;
    arrival : arrival_t;          -- tail word read, waiting for write-back
    pipe : array [0..STAGES-1] of unlink_t;
    pool : cell_t;

    -- top station launch registers
    take : boolean;
    link_launch : link_write_t;
    ack_launch : boolean;

    -- partition
    link_stage : array [0..LINK_WRITE_STAGES-1] of link_write_t;
    ack_capture : boolean;
    link : array [cell_t] of cell_t;
    free : array [0..CELLS-1] of cell_t;
    frees : occupancy_t;
    owed : 0..1;
    supply : cell_t;
    hold : array [cell_t] of hold_t;
    answered : array [0..ACK_DEPTH-1] of cell_t;
    answers : 0..ACK_DEPTH;
    credit_launch : boolean;

    -- reference: admitted cells of each queue and requests in the order taken
    queued : array [queue_t] of array [0..CELLS-1] of cell_t;
    length : array [queue_t] of occupancy_t;
    pending : array [0..PENDING_DEPTH-1] of queue_t;
    pendings : 0..PENDING_DEPTH;
  end;

var
  s : state_t;

-- HELPERS
function carries_cell(u : unlink_t) : boolean;
begin
  return u.valid & u.kind != EMPTY;
end;

-- The busy bit is seen clear in the cycle the new head is written.
function idle(q : queue_t; wb : unlink_t) : boolean;
begin
  return !s.busy[q] | (carries_cell(wb) & wb.queue = q);
end;

function issues_request(wb : unlink_t) : boolean;
begin
  return s.requests > 0 & idle(s.request[0], wb);
end;

function evictable(q : queue_t; wb : unlink_t) : boolean;
begin
  return idle(q, wb) & s.live[q] > 0;
end;

function new_head(q : queue_t; wb : unlink_t) : cell_t;
begin
  if carries_cell(wb) & wb.queue = q then return wb.next; end;
  return s.head[q];
end;

function entries() : occupancy_t;
var count : occupancy_t;
begin
  count := 0;
  for c : cell_t do
    if s.hold[c].stage != NONE then
      if s.hold[c].evict then count := count + 1; end;
    end;
  end;
  return count;
end;

function on_free_list(c : cell_t) : boolean;
begin
  return exists k : 0..CELLS-1 do k < s.frees & s.free[k] = c end;
end;

-- The capture register writes the macro at this edge.
procedure forward(c : cell_t; var next : cell_t);
begin
  if s.link_stage[LINK_WRITE_STAGES-1].valid & s.link_stage[LINK_WRITE_STAGES-1].cell = c then
    next := s.link_stage[LINK_WRITE_STAGES-1].next;
  end;
end;

procedure clear_unlink(var u : unlink_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_link_write(var w : link_write_t);
begin
  undefine w;
  w.valid := false;
end;

-- START
startstate "after the sweep"
var
  spare : array [queue_t] of cell_t;
  count : 0..QUEUES;
begin
  undefine s;

  -- two spares, the rest on the free list
  count := 0;
  s.frees := 0;
  for c : cell_t do
    if count < QUEUES then
      spare[count] := c;
      count := count + 1;
    else
      s.free[s.frees] := c;
      s.frees := s.frees + 1;
    end;
    s.hold[c].stage := NONE;
  end;

  for q : queue_t do
    s.head[q] := spare[q];
    s.tail[q] := spare[q];
    s.live[q] := 0;
    s.busy[q] := false;
    s.length[q] := 0;
  end;

  s.credit := ENTRIES;
  s.take := false;
  clear_link_write(s.link_launch);
  s.ack_launch := false;
  for k : 0..LINK_WRITE_STAGES-1 do
    clear_link_write(s.link_stage[k]);
  end;
  s.ack_capture := false;
  s.owed := 1;
  s.answers := 0;
  s.credit_launch := false;

  s.requests := 0;
  s.pendings := 0;
  s.arrival.valid := false;
  for k : 0..STAGES-1 do
    clear_unlink(s.pipe[k]);
  end;
end;

-- CLOCK
-- Every section reads the registers before the edge (s) and writes them after it (n).
ruleset arrive : queue_input_t; request : queue_input_t; victim : queue_input_t; drop : boolean do
rule "cycle"
  (request = QUEUES | s.requests < REQUEST_DEPTH)
  & (victim = QUEUES | (!issues_request(s.pipe[STAGES-1]) & evictable(victim, s.pipe[STAGES-1])))
  & (!drop | (s.arrival.valid & !isundefined(s.pool)))
==>
var
  n : state_t;
  wb : unlink_t;
  u : unlink_t;
  issued : unlink_t;
  q : queue_t;
  c : cell_t;
  spare : cell_t;
  fresh : cell_t;
  admitted : boolean;
  gain : array [queue_t] of 0..2;
  loss : array [queue_t] of 0..1;
begin
  n := s;
  for i : queue_t do
    gain[i] := 0;
    loss[i] := 0;
  end;

  -- TOP: NEW HEAD WRITE
  wb := s.pipe[STAGES-1];
  n.ack_launch := false;
  if wb.valid then
    if wb.kind != EMPTY then
      q := wb.queue;
      if s.length[q] > 0 then
        assert wb.next = s.queued[q][0] "new head is not the next cell of the queue";
      else
        assert wb.next = s.tail[q] "new head of an emptied queue is not its spare";
      end;
      n.head[q] := wb.next;
      n.busy[q] := false;
      n.ack_launch := true;
    end;
    if wb.kind != EVICT then
      assert s.pendings > 0 & s.pending[0] = wb.queue "dequeue response out of request order";
      for k : 0..PENDING_DEPTH-1 do
        if k + 1 < s.pendings then
          n.pending[k] := s.pending[k+1];
        else
          undefine n.pending[k];
        end;
      end;
      n.pendings := s.pendings - 1;
    end;
  end;

  -- TOP: ISSUE
  clear_unlink(issued);
  if issues_request(wb) then
    q := s.request[0];
    issued.valid := true;
    issued.queue := q;
    if s.live[q] > 0 then
      issued.kind := DEQUEUE;
    else
      issued.kind := EMPTY;
    end;
    for k : 0..REQUEST_DEPTH-1 do
      if k + 1 < s.requests then
        n.request[k] := s.request[k+1];
      else
        undefine n.request[k];
      end;
    end;
    n.requests := s.requests - 1;
  end;
  if victim != QUEUES then
    issued.valid := true;
    issued.queue := victim;
    issued.kind := EVICT;
  end;
  if carries_cell(issued) then
    q := issued.queue;
    n.busy[q] := true;
    loss[q] := 1;
    issued.cell := new_head(q, wb);
  end;

  -- TOP: CREDIT CHECK AFTER THE HEAD READ
  u := s.pipe[0];
  clear_unlink(n.pipe[1]);
  if u.valid then
    if u.kind = EVICT & s.credit = 0 then
      n.busy[u.queue] := false;
      gain[u.queue] := gain[u.queue] + 1;
    else
      if u.kind = EVICT then
        n.credit := n.credit - 1;
      end;
      n.pipe[1] := u;
    end;
  end;
  n.pipe[0] := issued;

  -- TOP: CREDIT CAPTURE
  if s.credit_launch then
    assert s.credit < ENTRIES "eviction credit returned with none outstanding";
    n.credit := n.credit + 1;
  end;

  -- PARTITION: TRACKER CHECK AND LINK READ
  u := s.pipe[1];
  clear_unlink(n.pipe[2]);
  if u.valid then
    if u.kind != EMPTY then
      c := u.cell;
      q := u.queue;
      assert s.hold[c].stage = NONE "unlink names a cell that the tracker holds";
      if u.kind = EVICT then
        assert entries() < ENTRIES "unlink with no free tracker entry";
      end;
      assert s.length[q] > 0 & s.queued[q][0] = c "unlinked cell is not the oldest of its queue";
      for k : 0..CELLS-1 do
        if k + 1 < s.length[q] then
          n.queued[q][k] := s.queued[q][k+1];
        else
          undefine n.queued[q][k];
        end;
      end;
      n.length[q] := s.length[q] - 1;
      n.hold[c].stage := READ;
      n.hold[c].evict := u.kind = EVICT;
      if !isundefined(s.link[c]) then
        u.next := s.link[c];
      end;
      forward(c, u.next);
    end;
    n.pipe[2] := u;
  end;

  -- PARTITION: ACKNOWLEDGEMENT
  n.ack_capture := s.ack_launch;
  if s.ack_capture then
    assert s.answers > 0 "acknowledgement with no response waiting";
    c := s.answered[0];
    for k : 0..ACK_DEPTH-1 do
      if k + 1 < s.answers then
        n.answered[k] := s.answered[k+1];
      else
        undefine n.answered[k];
      end;
    end;
    n.answers := s.answers - 1;
    n.hold[c].stage := DRAINING;
    n.hold[c].timer := DRAIN_CYCLES;
  end;

  -- PARTITION: RESPONSE
  u := s.pipe[2];
  clear_unlink(n.pipe[3]);
  if u.valid then
    if u.kind != EMPTY then
      c := u.cell;
      forward(c, u.next);
      assert !isundefined(u.next) "link read returns a word that was never written";
      n.hold[c].stage := ANSWERED;
      assert n.answers < ACK_DEPTH "too many responses waiting for acknowledgement";
      n.answered[n.answers] := c;
      n.answers := n.answers + 1;
    end;
    n.pipe[3] := u;
  end;

  -- PARTITION: LINK WRITE INTO THE MACRO
  if s.link_stage[LINK_WRITE_STAGES-1].valid then
    c := s.link_stage[LINK_WRITE_STAGES-1].cell;
    assert !on_free_list(c) "link write to a cell on the free list";
    n.link[c] := s.link_stage[LINK_WRITE_STAGES-1].next;
  end;
  for k : 0..LINK_WRITE_STAGES-1 do
    if k = 0 then
      n.link_stage[k] := s.link_launch;
    else
      n.link_stage[k] := s.link_stage[k-1];
    end;
  end;

  -- PARTITION: FREE LIST POP FOR A TAKE
  -- The walker's link read has the macro port, so the pop waits a cycle.
  undefine n.supply;
  n.owed := s.owed;
  if s.owed > 0 & s.frees > 0 & !carries_cell(s.pipe[1]) then
    n.supply := s.free[s.frees - 1];
    undefine n.free[s.frees - 1];
    n.frees := s.frees - 1;
    n.owed := 0;
  end;
  if s.take then
    assert n.owed = 0 "take beyond the pool depth";
    n.owed := 1;
  end;

  -- PARTITION: DRAIN AND RECYCLE
  n.credit_launch := false;
  for i : cell_t do
    if s.hold[i].stage = DRAINING then
      if s.hold[i].timer = 0 then
        undefine n.hold[i];
        n.hold[i].stage := NONE;
        n.free[n.frees] := i;
        n.frees := n.frees + 1;
        undefine n.link[i];
        if s.hold[i].evict then
          n.credit_launch := true;
        end;
      else
        n.hold[i].timer := s.hold[i].timer - 1;
      end;
    end;
  end;

  -- TOP: ADMISSION WRITE-BACK
  n.take := false;
  clear_link_write(n.link_launch);
  admitted := false;
  if s.arrival.valid then
    q := s.arrival.queue;
    spare := s.arrival.spare;
    if !isundefined(s.pool) & !drop then
      admitted := true;
      fresh := s.pool;
      undefine n.pool;
      n.take := true;
      n.tail[q] := fresh;
      n.link_launch.valid := true;
      n.link_launch.cell := spare;
      n.link_launch.next := fresh;
      n.queued[q][n.length[q]] := spare;
      n.length[q] := n.length[q] + 1;
      gain[q] := gain[q] + 1;
    else
      n.tail[q] := spare;
    end;
  end;

  -- TOP: POOL CAPTURE
  if !isundefined(s.supply) then
    assert isundefined(s.pool) "free pointer supplied into a full pool slot";
    n.pool := s.supply;
  end;

  -- TOP: TAIL READ
  if arrive != QUEUES then
    n.arrival.valid := true;
    n.arrival.queue := arrive;
    n.arrival.spare := s.tail[arrive];
    if admitted then
      if q = arrive then n.arrival.spare := fresh; end;
    end;
  else
    undefine n.arrival;
    n.arrival.valid := false;
  end;

  -- EGRESS REQUEST
  if request != QUEUES then
    n.request[n.requests] := request;
    n.requests := n.requests + 1;
    assert n.pendings < PENDING_DEPTH "more requests in flight than the model holds";
    n.pending[n.pendings] := request;
    n.pendings := n.pendings + 1;
  end;

  -- OCCUPANCY
  for i : queue_t do
    assert s.live[i] + gain[i] >= loss[i] "unlink issued for a queue that holds no cell";
    n.live[i] := s.live[i] + gain[i] - loss[i];
  end;

  s := n;
end;
end;

-- CHECKS
function places(c : cell_t) : 0..16;
var count : 0..16;
begin
  count := 0;
  if on_free_list(c) then count := count + 1; end;
  if s.hold[c].stage != NONE then count := count + 1; end;
  if !isundefined(s.supply) then
    if s.supply = c then count := count + 1; end;
  end;
  if !isundefined(s.pool) then
    if s.pool = c then count := count + 1; end;
  end;
  for q : queue_t do
    if s.tail[q] = c then count := count + 1; end;
    for k : 0..CELLS-1 do
      if k < s.length[q] then
        if s.queued[q][k] = c then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

invariant "every cell is in exactly one place"
  forall c : cell_t do places(c) = 1 end;

invariant "head table names the oldest cell of a queue at rest"
  forall q : queue_t do
    (exists k : 0..STAGES-1 do carries_cell(s.pipe[k]) & s.pipe[k].queue = q end)
    | (s.length[q] > 0 & s.head[q] = s.queued[q][0])
    | (s.length[q] = 0 & s.head[q] = s.tail[q])
  end;

liveness "drains when traffic stops"
  s.requests = 0
  & (forall k : 0..STAGES-1 do !s.pipe[k].valid end)
  & (forall c : cell_t do s.hold[c].stage = NONE end)
  & s.credit = ENTRIES
  & (!isundefined(s.pool) | s.frees = 0);
