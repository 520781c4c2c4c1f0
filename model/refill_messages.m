-- -----------------------------------------------------------------------------
-- refill_messages.m
-- Refill protocol messages between compare cells and the top
-- -----------------------------------------------------------------------------

-- Sizes. Partitions share no message channel, so one is checked here and
-- the pipeline model covers what couples them.
const
  PARTITIONS    : 1;
  CELLS         : 2;
  ENTRIES       : 2;
  PIPE_DEPTH    : 2;
  RETURN_DEPTH  : 2;
  REQUEST_DEPTH : 2;

type
  partition_t     : scalarset(PARTITIONS);
  cell_t          : scalarset(CELLS);
  index_t         : 0..ENTRIES-1;
  pipe_count_t    : 0..PIPE_DEPTH;
  pipe_slot_t     : 0..PIPE_DEPTH-1;
  return_count_t  : 0..RETURN_DEPTH;
  return_slot_t   : 0..RETURN_DEPTH-1;
  request_count_t : 0..REQUEST_DEPTH;
  request_slot_t  : 0..REQUEST_DEPTH-1;
  token_count_t   : 0..8;

  word_kind_t : enum { DESCRIPTOR, REGISTER, FLUSH };
  command_t   : enum { IDLE, RUN_CLEAR, CONFIGURATION };

  queue_entry_t : record
    last    : index_t;
    index   : index_t;
    run     : boolean;
    wrapped : boolean;
  end;

  -- Refill between issue and the crossbar register
  refill_t : record
    cell  : cell_t;
    stale : boolean;
  end;

  return_word_t : record
    kind  : word_kind_t;
    cell  : cell_t;
    stale : boolean;
  end;

  cell_state_t : record
    prefetch    : boolean;
    outstanding : boolean;
    fresh       : boolean;
  end;

  -- Queue position by the rules of the specification, apart from the table
  reference_t : record
    index   : index_t;
    wrapped : boolean;
  end;

var
  -- Top
  queue_table  : array [partition_t] of array [cell_t] of queue_entry_t;
  pending      : array [partition_t] of array [cell_t] of boolean;
  pipe         : array [partition_t] of array [pipe_slot_t] of refill_t;
  pipe_count   : array [partition_t] of pipe_count_t;
  holding      : array [partition_t] of return_word_t;
  holding_full : array [partition_t] of boolean;

  -- Host interface
  command           : command_t;
  command_partition : partition_t;
  command_cell      : cell_t;
  flush_applied     : boolean;

  -- Buses
  request_bus   : array [partition_t] of array [request_slot_t] of cell_t;
  request_count : array [partition_t] of request_count_t;
  return_bus    : array [partition_t] of array [return_slot_t] of return_word_t;
  return_count  : array [partition_t] of return_count_t;

  -- Partitions
  cells : array [partition_t] of array [cell_t] of cell_state_t;

  -- Checker
  reference : array [partition_t] of array [cell_t] of reference_t;

-- -----------------------------------------------------------------------------
-- Queue table
-- -----------------------------------------------------------------------------

function next_index(index : index_t; last : index_t) : index_t;
begin
  if index = last then
    return 0;
  else
    return index + 1;
  endif;
end;

procedure write_queue(p : partition_t; c : cell_t; last : index_t);
begin
  queue_table[p][c].last    := last;
  queue_table[p][c].index   := 0;
  queue_table[p][c].wrapped := false;
  reference[p][c].index     := 0;
  reference[p][c].wrapped   := false;
end;

-- Entry at the read index, wrap mark on index 0 once the queue has wrapped
procedure check_reference(p : partition_t; c : cell_t; index : index_t; wrap : boolean);
begin
  if index != reference[p][c].index then
    error "refill reads another entry than the queue's read index";
  endif;
  if wrap != (reference[p][c].index = 0 & reference[p][c].wrapped) then
    error "refill wrap mark differs from the queue position";
  endif;
  if reference[p][c].index = queue_table[p][c].last then
    reference[p][c].index   := 0;
    reference[p][c].wrapped := true;
  else
    reference[p][c].index := reference[p][c].index + 1;
  endif;
end;

-- Table lookup and index advance for one refill
procedure issue(p : partition_t; c : cell_t);
var
  entry : queue_entry_t;
begin
  entry := queue_table[p][c];
  if !entry.run then
    error "pending bit set for a stopped queue";
  endif;
  check_reference(p, c, entry.index, entry.index = 0 & entry.wrapped);
  cover "refill with wrap mark issued" entry.index = 0 & entry.wrapped;

  queue_table[p][c].index := next_index(entry.index, entry.last);
  if entry.index = entry.last then
    queue_table[p][c].wrapped := true;
  endif;
  pending[p][c] := false;

  if pipe_count[p] = PIPE_DEPTH then
    error "top pipeline overflow";
  endif;
  pipe[p][pipe_count[p]].cell  := c;
  pipe[p][pipe_count[p]].stale := false;
  pipe_count[p] := pipe_count[p] + 1;
end;

-- -----------------------------------------------------------------------------
-- Bus queues
-- -----------------------------------------------------------------------------

procedure pop_refill(p : partition_t);
begin
  for i : pipe_slot_t do
    if i + 1 < pipe_count[p] then
      pipe[p][i] := pipe[p][i + 1];
    endif;
  endfor;
  pipe_count[p] := pipe_count[p] - 1;
  undefine pipe[p][pipe_count[p]];
end;

procedure push_return(p : partition_t; w : return_word_t);
begin
  if return_count[p] = RETURN_DEPTH then
    error "return bus overflow";
  endif;
  return_bus[p][return_count[p]] := w;
  return_count[p] := return_count[p] + 1;
end;

procedure pop_return(p : partition_t);
begin
  for i : return_slot_t do
    if i + 1 < return_count[p] then
      return_bus[p][i] := return_bus[p][i + 1];
    endif;
  endfor;
  return_count[p] := return_count[p] - 1;
  undefine return_bus[p][return_count[p]];
end;

procedure pop_request(p : partition_t);
begin
  for i : request_slot_t do
    if i + 1 < request_count[p] then
      request_bus[p][i] := request_bus[p][i + 1];
    endif;
  endfor;
  request_count[p] := request_count[p] - 1;
  undefine request_bus[p][request_count[p]];
end;

-- -----------------------------------------------------------------------------
-- Queries for the properties
-- -----------------------------------------------------------------------------

function request_in_flight(p : partition_t; c : cell_t) : boolean;
begin
  return exists i : request_slot_t do
    i < request_count[p] & request_bus[p][i] = c
  endexists;
end;

function refill_in_pipe(p : partition_t; c : cell_t) : boolean;
begin
  return exists i : pipe_slot_t do
    i < pipe_count[p] & pipe[p][i].cell = c
  endexists;
end;

function flush_in_flight(p : partition_t; c : cell_t) : boolean;
begin
  return (holding_full[p] & holding[p].kind = FLUSH & holding[p].cell = c) |
         exists i : return_slot_t do
           i < return_count[p] & return_bus[p][i].kind = FLUSH &
           return_bus[p][i].cell = c
         endexists;
end;

-- Refills that will reach the cell, oldest first. A flush cancels those ahead
-- of it, and a stopped queue drops its requests and discards its refills.
function refill_tokens(p : partition_t; c : cell_t) : token_count_t;
var
  count : token_count_t;
begin
  count := 0;
  for i : return_slot_t do
    if i < return_count[p] & return_bus[p][i].kind != REGISTER &
       return_bus[p][i].cell = c then
      if return_bus[p][i].kind = FLUSH then
        count := 0;
      else
        count := count + 1;
      endif;
    endif;
  endfor;
  if holding_full[p] & holding[p].kind = FLUSH & holding[p].cell = c then
    count := 0;
  endif;
  if queue_table[p][c].run then
    for i : pipe_slot_t do
      if i < pipe_count[p] & pipe[p][i].cell = c then
        count := count + 1;
      endif;
    endfor;
    for i : request_slot_t do
      if i < request_count[p] & request_bus[p][i] = c then
        count := count + 1;
      endif;
    endfor;
  endif;
  if pending[p][c] then
    count := count + 1;
  endif;
  return count;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for p : partition_t do
    for c : cell_t do
      queue_table[p][c].last    := 0;
      queue_table[p][c].index   := 0;
      queue_table[p][c].run     := false;
      queue_table[p][c].wrapped := false;
      pending[p][c]             := false;
      cells[p][c].prefetch      := false;
      cells[p][c].outstanding   := false;
      cells[p][c].fresh         := true;
      reference[p][c].index     := 0;
      reference[p][c].wrapped   := false;
    endfor;
    undefine pipe[p];
    pipe_count[p]    := 0;
    undefine holding[p];
    holding_full[p]  := false;
    undefine request_bus[p];
    request_count[p] := 0;
    undefine return_bus[p];
    return_count[p]  := 0;
  endfor;
  command := IDLE;
  undefine command_partition;
  undefine command_cell;
  flush_applied := false;
end;

-- -----------------------------------------------------------------------------
-- Compare cells
-- -----------------------------------------------------------------------------

-- The active descriptor can finish at any time, so a full prefetch register
-- can move at any time
ruleset p : partition_t; c : cell_t do
  rule "cell sends refill request"
    cells[p][c].prefetch
  ==>
  begin
    if cells[p][c].outstanding then
      error "second refill request from one cell";
    endif;
    cells[p][c].prefetch    := false;
    cells[p][c].outstanding := true;
    if request_count[p] = REQUEST_DEPTH then
      error "request bus overflow";
    endif;
    request_bus[p][request_count[p]] := c;
    request_count[p] := request_count[p] + 1;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Top
-- -----------------------------------------------------------------------------

ruleset p : partition_t do

  rule "top receives refill request"
    request_count[p] > 0
  ==>
  var
    c : cell_t;
  begin
    c := request_bus[p][0];
    pop_request(p);
    cover "request for a stopped queue dropped" !queue_table[p][c].run;
    if queue_table[p][c].run then
      if pending[p][c] then
        error "refill request for a cell whose pending bit is set";
      endif;
      pending[p][c] := true;
    endif;
  end;

  ruleset c : cell_t do
    rule "top issues refill"
      pending[p][c] & pipe_count[p] < PIPE_DEPTH
    ==>
    begin
      issue(p, c);
    end;

    -- Queue write in the issue cycle: the refill takes the old entry and the
    -- write wins over the index advance
    ruleset last : index_t do
      rule "top issues refill in the cycle of a queue write"
        pending[p][c] & pipe_count[p] < PIPE_DEPTH & command = IDLE
      ==>
      begin
        cover "queue write resets an advanced index" queue_table[p][c].index != 0;
        issue(p, c);
        write_queue(p, c, last);
      end;
    endruleset;
  endruleset;

  -- The run bit is checked at the crossbar register. The partition takes a
  -- word every cycle, so the return bus never backs up into the top.
  rule "crossbar forwards refill"
    pipe_count[p] > 0 & return_count[p] < RETURN_DEPTH
  ==>
  var
    r : refill_t;
    w : return_word_t;
  begin
    r := pipe[p][0];
    pop_refill(p);
    cover "refill discarded at the crossbar" !queue_table[p][r.cell].run;
    if queue_table[p][r.cell].run then
      w.kind  := DESCRIPTOR;
      w.cell  := r.cell;
      w.stale := r.stale;
      push_return(p, w);
    endif;
  end;

  rule "holding register sends word"
    holding_full[p] & return_count[p] < RETURN_DEPTH
  ==>
  begin
    push_return(p, holding[p]);
    if command = CONFIGURATION & command_partition = p then
      command := IDLE;
      undefine command_partition;
    endif;
    holding_full[p] := false;
    undefine holding[p];
  end;

endruleset;

-- -----------------------------------------------------------------------------
-- Partition return input
-- -----------------------------------------------------------------------------

ruleset p : partition_t do
  rule "partition receives return word"
    return_count[p] > 0
  ==>
  var
    w : return_word_t;
  begin
    w := return_bus[p][0];
    pop_return(p);

    switch w.kind
    case DESCRIPTOR:
      if cells[p][w.cell].prefetch then
        error "descriptor for a cell whose prefetch register is full";
      endif;
      if !cells[p][w.cell].outstanding & !cells[p][w.cell].fresh then
        error "descriptor for a cell without an outstanding request";
      endif;
      if w.stale & !flush_in_flight(p, w.cell) then
        error "descriptor delivered after the flush of its queue";
      endif;
      cover "descriptor delivered ahead of its flush" flush_in_flight(p, w.cell);
      cover "first refill after the run bit is set" cells[p][w.cell].fresh;
      cells[p][w.cell].prefetch    := true;
      cells[p][w.cell].outstanding := false;
      cells[p][w.cell].fresh       := false;

    case FLUSH:
      cover "flush empties a cell with a request in flight" request_in_flight(p, w.cell);
      cells[p][w.cell].prefetch    := false;
      cells[p][w.cell].outstanding := false;
      cells[p][w.cell].fresh       := true;
      if command = RUN_CLEAR & command_partition = p & command_cell = w.cell then
        flush_applied := true;
      endif;

    case REGISTER:
    endswitch;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Host commands, one at a time
-- -----------------------------------------------------------------------------

ruleset p : partition_t; c : cell_t do

  ruleset last : index_t do
    rule "host writes queue table entry"
      command = IDLE
    ==>
    begin
      write_queue(p, c, last);
    end;
  endruleset;

  -- Only a change from 0 to 1 requests the first refill, from entry 0
  rule "host sets run bit"
    command = IDLE
  ==>
  begin
    if !queue_table[p][c].run then
      queue_table[p][c].run     := true;
      queue_table[p][c].index   := 0;
      queue_table[p][c].wrapped := false;
      reference[p][c].index     := 0;
      reference[p][c].wrapped   := false;
      pending[p][c]             := true;
    endif;
  end;

  rule "host clears run bit"
    command = IDLE
  ==>
  begin
    if holding_full[p] then
      error "flush word meets a full holding register";
    endif;
    queue_table[p][c].run := false;
    pending[p][c]         := false;
    for i : pipe_slot_t do
      if i < pipe_count[p] & pipe[p][i].cell = c then
        pipe[p][i].stale := true;
      endif;
    endfor;
    holding[p].kind   := FLUSH;
    holding[p].cell   := c;
    holding[p].stale  := false;
    holding_full[p]   := true;
    command           := RUN_CLEAR;
    command_partition := p;
    command_cell      := c;
    flush_applied     := false;
  end;

endruleset;

-- A run change completes when its flush word has reached the cell and no
-- request or refill of the queue sent before it is still in flight
rule "run change completes"
  command = RUN_CLEAR & flush_applied &
  !request_in_flight(command_partition, command_cell) &
  !refill_in_pipe(command_partition, command_cell)
==>
begin
  command := IDLE;
  undefine command_partition;
  undefine command_cell;
  flush_applied := false;
end;

ruleset p : partition_t do
  rule "host sends configuration word"
    command = IDLE
  ==>
  begin
    if holding_full[p] then
      error "configuration word meets a full holding register";
    endif;
    holding[p].kind   := REGISTER;
    undefine holding[p].cell;
    holding[p].stale  := false;
    holding_full[p]   := true;
    command           := CONFIGURATION;
    command_partition := p;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "pending bit only for a running queue"
  forall p : partition_t do forall c : cell_t do
    pending[p][c] -> queue_table[p][c].run
  endforall endforall;

invariant "at most one refill in flight per cell"
  forall p : partition_t do forall c : cell_t do
    refill_tokens(p, c) <= 1
  endforall endforall;

-- A running cell with a free prefetch slot has exactly one refill coming
invariant "refill in flight for every free prefetch slot"
  forall p : partition_t do forall c : cell_t do
    (queue_table[p][c].run & !flush_in_flight(p, c) & !cells[p][c].prefetch)
      -> ((cells[p][c].outstanding | cells[p][c].fresh) & refill_tokens(p, c) = 1)
  endforall endforall;

-- Rumur checks only that such a state stays reachable from every state
liveness "running cell gets its prefetch descriptor"
  forall p : partition_t do forall c : cell_t do
    !queue_table[p][c].run | cells[p][c].prefetch
  endforall endforall;
