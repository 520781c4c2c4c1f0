-- -----------------------------------------------------------------------------
-- refill_pipeline.m
-- Refill pipeline of the top, one rule per clock edge
-- -----------------------------------------------------------------------------

-- Sizes and limits
const
  PARTITIONS      : 2;
  CELLS           : 2;
  BANKS           : 2;
  WORDS           : 2;
  REFILL_LATENCY  : 7;
  HOLD_LIMIT      : 4;
  SKIP_AGE        : 2;

  -- A refill reaches the prefetch register at most this many cycles after
  -- its flag, with all the contention of this model
  WAIT_BOUND      : 10;

  -- Partition whose cells are timed; the other one runs from the start
  OBSERVED        : 0;

  -- Other cells of a full-size partition, for the return bus load
  BACKGROUND_BANK : 1;
  BACKGROUND_WORD : 1;

type
  partition_t : 0..PARTITIONS-1;
  cell_t      : 0..CELLS-1;
  bank_t      : 0..BANKS-1;
  word_t      : 0..WORDS-1;
  age_t       : 0..WAIT_BOUND;
  hold_age_t  : 0..HOLD_LIMIT;

  word_kind_t    : enum { DESCRIPTOR, DESCRIPTOR_WRAP, REGISTER, FLUSH };
  busy_t         : enum { IDLE, PACKET, WAIT_FLUSH, WAIT_CONFIGURATION, WAIT_WRITE };
  command_kind_t : enum { NO_COMMAND, QUEUE_WRITE, RUN_SET, RUN_CLEAR,
                          CONFIGURATION, DESCRIPTOR_WRITE };

  -- Inputs at one clock edge: host command, cells whose active descriptor
  -- ends, and requests from the other cells
  command_t : record
    kind      : command_kind_t;
    partition : partition_t;
    cell      : cell_t;
    bank      : bank_t;
    word      : word_t;
  end;

  inputs_t : record
    move       : array [partition_t] of array [cell_t] of boolean;
    background : array [partition_t] of boolean;
  end;

  queue_entry_t : record
    bank    : bank_t;
    base    : word_t;
    last    : word_t;
    index   : word_t;
    run     : boolean;
    wrapped : boolean;
  end;

  -- Queue position by the rules of the specification, apart from the table
  reference_t : record
    index   : word_t;
    wrapped : boolean;
  end;

  -- Request register, cycle 1
  request_t : record
    valid      : boolean;
    background : boolean;
    cell       : cell_t;
  end;

  -- Bank address register (cycle 3) and SRAM read data (cycle 4)
  refill_t : record
    valid      : boolean;
    background : boolean;
    partition  : partition_t;
    cell       : cell_t;
    word       : word_t;
    wrap       : boolean;
    stale      : boolean;
  end;

  -- Crossbar register (cycle 5) and partition return input register (cycle 6)
  return_word_t : record
    valid      : boolean;
    background : boolean;
    kind       : word_kind_t;
    cell       : cell_t;
    stale      : boolean;
  end;

  holding_t : record
    valid : boolean;
    kind  : word_kind_t;
    cell  : cell_t;
    age   : hold_age_t;
  end;

  host_write_t : record
    valid : boolean;
    bank  : bank_t;
    word  : word_t;
    held  : boolean;
  end;

  cell_state_t : record
    prefetch    : boolean;
    outstanding : boolean;
    fresh       : boolean;
    waiting     : boolean;
    age         : age_t;
    contended   : boolean;
  end;

  unit_t : record
    -- Top
    queue_table        : array [partition_t] of array [cell_t] of queue_entry_t;
    pending            : array [partition_t] of array [cell_t] of boolean;
    background_pending : array [partition_t] of boolean;
    cell_pointer       : array [partition_t] of 0..CELLS;
    bank_pointer       : array [bank_t] of partition_t;
    bank_address       : array [bank_t] of refill_t;
    sram_read          : array [bank_t] of refill_t;
    crossbar           : array [partition_t] of return_word_t;
    holding            : array [partition_t] of holding_t;
    host_write         : host_write_t;
    busy               : busy_t;

    -- Partitions
    request      : array [partition_t] of request_t;
    return_input : array [partition_t] of return_word_t;
    cells        : array [partition_t] of array [cell_t] of cell_state_t;

    -- Checker
    reference    : array [partition_t] of array [cell_t] of reference_t;
  end;

var
  unit : unit_t;

-- -----------------------------------------------------------------------------
-- Register helpers
-- -----------------------------------------------------------------------------

procedure clear_refill(var r : refill_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_return(var w : return_word_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_holding(var h : holding_t);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

function next_index(index : word_t; last : word_t) : word_t;
begin
  if index = last then
    return 0;
  else
    return index + 1;
  endif;
end;

function refill_of(r : refill_t; p : partition_t; c : cell_t) : boolean;
begin
  return r.valid & !r.background & r.partition = p & r.cell = c;
end;

function is_descriptor(w : return_word_t; c : cell_t) : boolean;
begin
  return w.valid & !w.background & (w.kind = DESCRIPTOR | w.kind = DESCRIPTOR_WRAP) &
         w.cell = c;
end;

function is_flush(w : return_word_t; c : cell_t) : boolean;
begin
  return w.valid & w.kind = FLUSH & w.cell = c;
end;

-- -----------------------------------------------------------------------------
-- Queries for the properties
-- -----------------------------------------------------------------------------

function flush_in_flight(p : partition_t; c : cell_t) : boolean;
begin
  return (unit.holding[p].valid & unit.holding[p].kind = FLUSH & unit.holding[p].cell = c) |
         is_flush(unit.crossbar[p], c) | is_flush(unit.return_input[p], c);
end;

-- Refills that will reach the cell, oldest first. A flush cancels those ahead
-- of it, and a stopped queue drops its requests and discards its refills.
function refill_tokens(p : partition_t; c : cell_t) : 0..8;
var
  count : 0..8;
begin
  count := 0;
  if is_descriptor(unit.return_input[p], c) then
    count := count + 1;
  endif;
  if is_flush(unit.crossbar[p], c) then
    count := 0;
  endif;
  if is_descriptor(unit.crossbar[p], c) then
    count := count + 1;
  endif;
  if unit.holding[p].valid & unit.holding[p].kind = FLUSH & unit.holding[p].cell = c then
    count := 0;
  endif;
  if unit.queue_table[p][c].run then
    for b : bank_t do
      if refill_of(unit.sram_read[b], p, c) then
        count := count + 1;
      endif;
      if refill_of(unit.bank_address[b], p, c) then
        count := count + 1;
      endif;
    endfor;
    if unit.request[p].valid & !unit.request[p].background & unit.request[p].cell = c then
      count := count + 1;
    endif;
  endif;
  if unit.pending[p][c] then
    count := count + 1;
  endif;
  if unit.cells[p][c].waiting then
    count := count + 1;
  endif;
  return count;
end;

-- -----------------------------------------------------------------------------
-- One clock edge: every register takes its next value from the cycle before
-- -----------------------------------------------------------------------------

procedure clock(inputs : inputs_t; command : command_t);
var
  now       : unit_t;
  issued    : array [partition_t] of array [cell_t] of boolean;
  want      : array [partition_t] of boolean;
  pick      : array [partition_t] of 0..CELLS;
  want_bank : array [partition_t] of bank_t;
  want_word : array [partition_t] of word_t;
  skip      : boolean;
  winner    : partition_t;
  chosen    : cell_t;
  found     : boolean;
  entry     : queue_entry_t;
  target    : cell_t;
  slot      : 0..CELLS;
  latency   : 0..WAIT_BOUND+1;
  collision : boolean;
  held_next : boolean;
begin
  now := unit;

  -- Compare cells: a full prefetch register moves when the active one ends
  for q : partition_t do
    for k : cell_t do
      if inputs.move[q][k] then
        unit.cells[q][k].prefetch    := false;
        unit.cells[q][k].outstanding := true;
        if q = OBSERVED then
          unit.cells[q][k].age       := 1;
          unit.cells[q][k].contended := false;
        endif;
      elsif now.cells[q][k].age > 0 then
        if now.cells[q][k].age = WAIT_BOUND then
          error "refill not delivered within the wait bound";
        endif;
        unit.cells[q][k].age := now.cells[q][k].age + 1;
      endif;
    endfor;

    if now.return_input[q].valid & !now.return_input[q].background &
       now.return_input[q].kind != REGISTER then
      target := now.return_input[q].cell;
      switch now.return_input[q].kind
      case DESCRIPTOR, DESCRIPTOR_WRAP:
        if now.cells[q][target].prefetch then
          error "descriptor for a cell whose prefetch register is full";
        endif;
        if !now.cells[q][target].outstanding & !now.cells[q][target].fresh then
          error "descriptor for a cell without an outstanding request";
        endif;
        if now.return_input[q].stale & !flush_in_flight(q, target) then
          error "descriptor delivered after the flush of its queue";
        endif;
        latency := now.cells[q][target].age + 1;
        if !now.cells[q][target].contended & latency > REFILL_LATENCY then
          error "refill without contention slower than the refill latency";
        endif;
        cover "refill without contention in exactly the refill latency"
          !now.cells[q][target].contended & latency = REFILL_LATENCY;
        cover "descriptor with wrap mark delivered"
          now.return_input[q].kind = DESCRIPTOR_WRAP;
        unit.cells[q][target].prefetch    := true;
        unit.cells[q][target].outstanding := false;
        unit.cells[q][target].fresh       := false;
        unit.cells[q][target].age         := 0;
        unit.cells[q][target].contended   := false;

      -- A flush in the cycle of a move still empties the cell
      case FLUSH:
        cover "flush meets a cell that raises a request" inputs.move[q][target];
        unit.cells[q][target].prefetch    := false;
        unit.cells[q][target].outstanding := false;
        unit.cells[q][target].fresh       := true;
        unit.cells[q][target].age         := 0;
        unit.cells[q][target].contended   := false;

        -- A run change completes when its flush has emptied the cell, so
        -- that a request the cell raised before it reaches the top while
        -- the run bit is still clear
        if now.busy = WAIT_FLUSH then
          unit.busy := IDLE;
        endif;
      endswitch;
    endif;

    -- Request register: a waiting request goes ahead of a new one, and the
    -- other cells take what is left
    found := false;
    for k : cell_t do
      if !found & now.cells[q][k].waiting then
        found  := true;
        chosen := k;
      endif;
    endfor;
    for k : cell_t do
      if !found & inputs.move[q][k] then
        found  := true;
        chosen := k;
      endif;
    endfor;
    if found then
      unit.request[q].valid      := true;
      unit.request[q].background := false;
      unit.request[q].cell       := chosen;
    elsif inputs.background[q] then
      unit.request[q].valid      := true;
      unit.request[q].background := true;
      undefine unit.request[q].cell;
    else
      clear_request(unit.request[q]);
    endif;
    for k : cell_t do
      unit.cells[q][k].waiting := (now.cells[q][k].waiting | inputs.move[q][k]) &
                                  !(found & chosen = k);
      if unit.cells[q][k].waiting & q = OBSERVED then
        unit.cells[q][k].contended := true;
      endif;
    endfor;
    if now.return_input[q].valid & now.return_input[q].kind = FLUSH then
      unit.cells[q][now.return_input[q].cell].waiting := false;
    endif;
  endfor;

  -- Partition return input register
  for q : partition_t do
    unit.return_input[q] := now.crossbar[q];
  endfor;

  -- Crossbar register: refill data first, checked against the run bit, then
  -- the holding register
  for q : partition_t do
    found := false;
    for b : bank_t do
      if now.sram_read[b].valid & now.sram_read[b].partition = q then
        if now.sram_read[b].background then
          found := true;
          unit.crossbar[q].valid      := true;
          unit.crossbar[q].background := true;
          unit.crossbar[q].kind       := DESCRIPTOR;
          undefine unit.crossbar[q].cell;
          unit.crossbar[q].stale      := false;
        elsif now.queue_table[q][now.sram_read[b].cell].run then
          found := true;
          unit.crossbar[q].valid      := true;
          unit.crossbar[q].background := false;
          if now.sram_read[b].wrap then
            unit.crossbar[q].kind := DESCRIPTOR_WRAP;
          else
            unit.crossbar[q].kind := DESCRIPTOR;
          endif;
          unit.crossbar[q].cell  := now.sram_read[b].cell;
          unit.crossbar[q].stale := now.sram_read[b].stale;
        else
          cover "refill discarded at the crossbar" true;
        endif;
      endif;
    endfor;

    if !found & now.holding[q].valid then
      cover "configuration word waits the whole holding limit"
        now.holding[q].age = HOLD_LIMIT;
      unit.crossbar[q].valid      := true;
      unit.crossbar[q].background := false;
      unit.crossbar[q].kind       := now.holding[q].kind;
      if now.holding[q].kind = FLUSH then
        unit.crossbar[q].cell := now.holding[q].cell;
      else
        undefine unit.crossbar[q].cell;
      endif;
      unit.crossbar[q].stale := false;
      clear_holding(unit.holding[q]);
      -- A configuration write completes when its word is on the return bus
      if now.busy = WAIT_CONFIGURATION then
        unit.busy := IDLE;
      endif;
    elsif !found then
      clear_return(unit.crossbar[q]);
    elsif now.holding[q].valid then
      if now.holding[q].age = HOLD_LIMIT then
        error "configuration word waited more than the holding limit";
      endif;
      unit.holding[q].age := now.holding[q].age + 1;
    endif;
  endfor;

  -- SRAM: port 1 reads the refill address, port 0 takes the host write
  for b : bank_t do
    unit.sram_read[b] := now.bank_address[b];
  endfor;

  held_next := false;
  if now.host_write.valid then
    collision := now.bank_address[now.host_write.bank].valid &
                 now.bank_address[now.host_write.bank].word = now.host_write.word;
    if collision & !now.host_write.held then
      cover "host write held by a refill read of its word" true;
      held_next := true;
      unit.host_write.held := true;
    else
      if collision then
        error "SRAM reads and writes one word in one cycle";
      endif;
      undefine unit.host_write;
      unit.host_write.valid := false;
      unit.busy := IDLE;
    endif;
  endif;

  -- Issue: one pending cell per partition, round robin with the other cells,
  -- skipped for a configuration word that has waited long enough. A host
  -- write that is held in this cycle keeps refills off its word.
  for q : partition_t do
    skip    := now.holding[q].valid & now.holding[q].age = SKIP_AGE;
    want[q] := false;
    for k : cell_t do
      issued[q][k] := false;
    endfor;
    for n : 0..CELLS do
      slot := (now.cell_pointer[q] + n) % (CELLS + 1);
      if slot = CELLS then
        found := now.background_pending[q];
        want_bank[q] := BACKGROUND_BANK;
        want_word[q] := BACKGROUND_WORD;
      else
        entry := now.queue_table[q][slot];
        found := now.pending[q][slot];
        want_bank[q] := entry.bank;
        want_word[q] := entry.base + entry.index;
      endif;
      if found & held_next & now.host_write.bank = want_bank[q] &
         now.host_write.word = want_word[q] then
        cover "refill issue stalled by a held host write" true;
        found := false;
      endif;
      if !want[q] & found & !skip then
        want[q] := true;
        pick[q] := slot;
      endif;
    endfor;
    if want[q] then
      if pick[q] = CELLS then
        want_bank[q] := BACKGROUND_BANK;
        want_word[q] := BACKGROUND_WORD;
      else
        entry := now.queue_table[q][pick[q]];
        want_bank[q] := entry.bank;
        want_word[q] := entry.base + entry.index;
      endif;
    endif;
    cover "refill issue skipped for a configuration word"
      skip & (now.background_pending[q] |
              exists k : cell_t do now.pending[q][k] endexists);
  endfor;

  -- Bank arbitration: round robin per bank, the loser keeps its pending bit
  for b : bank_t do
    found := false;
    for q : partition_t do
      if want[q] & want_bank[q] = b then
        if !found then
          found  := true;
          winner := q;
        else
          cover "two partitions want one bank" true;
          winner := now.bank_pointer[b];
        endif;
      endif;
    endfor;

    if !found then
      clear_refill(unit.bank_address[b]);
    elsif pick[winner] = CELLS then
      unit.bank_address[b].valid      := true;
      unit.bank_address[b].background := true;
      unit.bank_address[b].partition  := winner;
      undefine unit.bank_address[b].cell;
      unit.bank_address[b].word       := want_word[winner];
      unit.bank_address[b].wrap       := false;
      unit.bank_address[b].stale      := false;
      unit.background_pending[winner] := false;
    else
      target := pick[winner];
      entry  := now.queue_table[winner][target];
      issued[winner][target] := true;

      if entry.index != now.reference[winner][target].index |
         (entry.index = 0 & entry.wrapped) !=
         (now.reference[winner][target].index = 0 & now.reference[winner][target].wrapped) then
        error "refill reads another entry than the queue's read index";
      endif;
      if now.reference[winner][target].index = entry.last then
        unit.reference[winner][target].index   := 0;
        unit.reference[winner][target].wrapped := true;
      else
        unit.reference[winner][target].index := now.reference[winner][target].index + 1;
      endif;

      unit.bank_address[b].valid      := true;
      unit.bank_address[b].background := false;
      unit.bank_address[b].partition  := winner;
      unit.bank_address[b].cell       := target;
      unit.bank_address[b].word       := want_word[winner];
      unit.bank_address[b].wrap       := entry.index = 0 & entry.wrapped;
      unit.bank_address[b].stale      := false;
      unit.queue_table[winner][target].index := next_index(entry.index, entry.last);
      if entry.index = entry.last then
        unit.queue_table[winner][target].wrapped := true;
      endif;
      unit.pending[winner][target] := false;
    endif;

    if found then
      unit.cell_pointer[winner] := (pick[winner] + 1) % (CELLS + 1);
      unit.bank_pointer[b]      := (winner + 1) % PARTITIONS;
    endif;
  endfor;

  for q : partition_t do
    for k : cell_t do
      if now.pending[q][k] & !issued[q][k] & q = OBSERVED then
        unit.cells[q][k].contended := true;
      endif;
    endfor;
  endfor;

  -- Pending bits from the request bus; a stopped queue drops the request
  for q : partition_t do
    if now.request[q].valid & now.request[q].background then
      unit.background_pending[q] := true;
    elsif now.request[q].valid then
      target := now.request[q].cell;
      if now.queue_table[q][target].run then
        if now.pending[q][target] then
          error "refill request for a cell whose pending bit is set";
        endif;
        unit.pending[q][target] := true;
      else
        cover "request for a stopped queue dropped" true;
      endif;
    endif;
  endfor;

  -- Host command, accepted only when the previous one has completed. A
  -- packet has a header and at least one data word, so commands that
  -- complete at once still leave one cycle free.
  if command.kind != NO_COMMAND & now.busy != IDLE then
    error "host command while the previous one is in progress";
  endif;
  if now.busy = PACKET then
    unit.busy := IDLE;
  endif;
  switch command.kind
  case NO_COMMAND:

  -- The write wins over an index advance in the same cycle
  case QUEUE_WRITE:
    cover "queue write in the cycle of a refill issue"
      issued[command.partition][command.cell];
    unit.queue_table[command.partition][command.cell].index   := 0;
    unit.queue_table[command.partition][command.cell].wrapped := false;
    unit.reference[command.partition][command.cell].index     := 0;
    unit.reference[command.partition][command.cell].wrapped   := false;
    unit.busy := PACKET;

  -- Only a change from 0 to 1 requests the first refill, from entry 0
  case RUN_SET:
    if !now.queue_table[command.partition][command.cell].run then
      unit.queue_table[command.partition][command.cell].run     := true;
      unit.queue_table[command.partition][command.cell].index   := 0;
      unit.queue_table[command.partition][command.cell].wrapped := false;
      unit.reference[command.partition][command.cell].index     := 0;
      unit.reference[command.partition][command.cell].wrapped   := false;
      unit.pending[command.partition][command.cell]             := true;
      unit.cells[command.partition][command.cell].age           := 2;
      unit.cells[command.partition][command.cell].contended     := false;
    endif;
    unit.busy := PACKET;

  -- Refills of the queue between issue and crossbar are discarded there
  case RUN_CLEAR:
    if now.holding[command.partition].valid then
      error "flush word meets a full holding register";
    endif;
    unit.queue_table[command.partition][command.cell].run := false;
    unit.pending[command.partition][command.cell]         := false;
    for b : bank_t do
      if refill_of(unit.bank_address[b], command.partition, command.cell) then
        unit.bank_address[b].stale := true;
      endif;
      if refill_of(unit.sram_read[b], command.partition, command.cell) then
        unit.sram_read[b].stale := true;
      endif;
    endfor;
    unit.holding[command.partition].valid := true;
    unit.holding[command.partition].kind  := FLUSH;
    unit.holding[command.partition].cell  := command.cell;
    unit.holding[command.partition].age   := 1;
    unit.busy := WAIT_FLUSH;

  case CONFIGURATION:
    if now.holding[command.partition].valid then
      error "configuration word meets a full holding register";
    endif;
    unit.holding[command.partition].valid := true;
    unit.holding[command.partition].kind  := REGISTER;
    undefine unit.holding[command.partition].cell;
    unit.holding[command.partition].age   := 1;
    unit.busy := WAIT_CONFIGURATION;

  case DESCRIPTOR_WRITE:
    unit.host_write.valid := true;
    unit.host_write.bank  := command.bank;
    unit.host_write.word  := command.word;
    unit.host_write.held  := false;
    unit.busy := WAIT_WRITE;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Start: queues assigned, run bits clear
-- -----------------------------------------------------------------------------

procedure assign_queue(p : partition_t; c : cell_t; bank : bank_t; base : word_t; last : word_t);
begin
  unit.queue_table[p][c].bank    := bank;
  unit.queue_table[p][c].base    := base;
  unit.queue_table[p][c].last    := last;
  unit.queue_table[p][c].index   := 0;
  unit.queue_table[p][c].run     := false;
  unit.queue_table[p][c].wrapped := false;
end;

startstate "queues assigned"
begin
  undefine unit;

  -- Bank 0 is shared by three queues and bank 1 by one queue and the other
  -- cells; queue 1.0 shares word 1 and queue 1.1 word 0 with queue 0.0
  assign_queue(0, 0, 0, 0, 1);
  assign_queue(0, 1, 1, 0, 0);
  assign_queue(1, 0, 0, 1, 0);
  assign_queue(1, 1, 0, 0, 0);

  for p : partition_t do
    for c : cell_t do
      unit.queue_table[p][c].run   := p != OBSERVED;
      unit.pending[p][c]           := p != OBSERVED;
      unit.cells[p][c].prefetch    := false;
      unit.cells[p][c].outstanding := false;
      unit.cells[p][c].fresh       := true;
      unit.cells[p][c].waiting     := false;
      unit.cells[p][c].age         := 0;
      unit.cells[p][c].contended   := false;
      unit.reference[p][c].index   := 0;
      unit.reference[p][c].wrapped := false;
    endfor;
    unit.background_pending[p] := false;
    unit.cell_pointer[p] := 0;
    clear_return(unit.crossbar[p]);
    clear_holding(unit.holding[p]);
    clear_request(unit.request[p]);
    clear_return(unit.return_input[p]);
  endfor;
  for b : bank_t do
    unit.bank_pointer[b] := 0;
    clear_refill(unit.bank_address[b]);
    clear_refill(unit.sram_read[b]);
  endfor;
  undefine unit.host_write;
  unit.host_write.valid := false;
  unit.busy := IDLE;
end;

-- -----------------------------------------------------------------------------
-- Clock edges
-- -----------------------------------------------------------------------------

-- Cells of partition 0 move when the environment ends their active
-- descriptor, those of partition 1 at the first edge they can
function inputs_of(moves : 0..3; others : 0..1) : inputs_t;
var
  inputs : inputs_t;
begin
  inputs.move[0][0]    := moves % 2 = 1;
  inputs.move[0][1]    := moves / 2 = 1;
  inputs.move[1][0]    := unit.cells[1][0].prefetch;
  inputs.move[1][1]    := unit.cells[1][1].prefetch;
  inputs.background[0] := others = 1;
  inputs.background[1] := false;
  return inputs;
end;

-- The other cells have one request pending at a time, and load the return
-- bus only while a word waits for it
function inputs_allowed(moves : 0..3; others : 0..1) : boolean;
begin
  return (moves % 2 = 0 | unit.cells[0][0].prefetch) &
         (moves / 2 = 0 | unit.cells[0][1].prefetch) &
         (others = 0    | !unit.background_pending[0] & unit.holding[0].valid);
end;

ruleset moves : 0..3; others : 0..1 do

  rule "clock"
    inputs_allowed(moves, others)
  ==>
  var
    command : command_t;
  begin
    undefine command;
    command.kind := NO_COMMAND;
    clock(inputs_of(moves, others), command);
  end;

  -- Host commands that empty a queue or load a return bus go to partition
  -- 0, queue writes to its two-entry queue
  rule "clock, host writes queue table entry"
    unit.busy = IDLE & inputs_allowed(moves, others)
  ==>
  var
    command : command_t;
  begin
    undefine command;
    command.kind      := QUEUE_WRITE;
    command.partition := 0;
    command.cell      := 0;
    clock(inputs_of(moves, others), command);
  end;

  ruleset c : cell_t do
    rule "clock, host sets run bit"
      unit.busy = IDLE & inputs_allowed(moves, others)
    ==>
    var
      command : command_t;
    begin
      undefine command;
      command.kind      := RUN_SET;
      command.partition := 0;
      command.cell      := c;
      clock(inputs_of(moves, others), command);
    end;
  endruleset;

  ruleset c : cell_t do
    rule "clock, host clears run bit"
      unit.busy = IDLE & inputs_allowed(moves, others)
    ==>
    var
      command : command_t;
    begin
      undefine command;
      command.kind      := RUN_CLEAR;
      command.partition := 0;
      command.cell      := c;
      clock(inputs_of(moves, others), command);
    end;
  endruleset;

  rule "clock, host sends configuration word"
    unit.busy = IDLE & inputs_allowed(moves, others)
  ==>
  var
    command : command_t;
  begin
    undefine command;
    command.kind      := CONFIGURATION;
    command.partition := 0;
    clock(inputs_of(moves, others), command);
  end;

  rule "clock, host writes descriptor"
    unit.busy = IDLE & inputs_allowed(moves, others)
  ==>
  var
    command : command_t;
  begin
    undefine command;
    command.kind := DESCRIPTOR_WRITE;
    command.bank := 0;
    command.word := 1;
    clock(inputs_of(moves, others), command);
  end;

endruleset;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "pending bit only for a running queue"
  forall p : partition_t do forall c : cell_t do
    unit.pending[p][c] -> unit.queue_table[p][c].run
  endforall endforall;

invariant "at most one refill in flight per cell"
  forall p : partition_t do forall c : cell_t do
    refill_tokens(p, c) <= 1
  endforall endforall;

-- A running cell with a free prefetch slot has exactly one refill coming
invariant "refill in flight for every free prefetch slot"
  forall p : partition_t do forall c : cell_t do
    (unit.queue_table[p][c].run & !flush_in_flight(p, c) & !unit.cells[p][c].prefetch)
      -> ((unit.cells[p][c].outstanding | unit.cells[p][c].fresh) & refill_tokens(p, c) = 1)
  endforall endforall;
