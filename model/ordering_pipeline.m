-- One channel's intake, window and pickers, cycle by cycle

const
  SEQUENCES: 3;
  MAX_OUTSTANDING: 2;
  COLUMNS: 2;          -- column commands per line
  WINDOW: 3;
  RESERVED: 1;         -- entries held for each direction
  BACKLOG: 2;          -- backlog depth, and the top's credits for it
  ROWS: 2;
  AGE_LIMIT: 2;        -- starvation, write and read age, in cycles
  WRITE_HIGH: 2;
  WRITE_LOW: 0;
  BATCH: 2;            -- column commands in a read or a write batch
  PROGRESS_BOUND: 32;  -- cycles the next request of a bucket may wait

  -- fixes of the plan, each of which can be turned off to see its failure
  OLDEST_STARVED_ACT: true;   -- next ACT to the oldest timed-out eligible entry
  STARTED_LINE_EXEMPT: true;  -- a started line is never blocked or precharged
  POP_BLOCKS_BYPASS: true;
  BROADCAST_AT_INSERT: true;
  OLDEST_STARVED_MODE: true;  -- age rules switch the mode only toward that entry

type
  Direction: enum { READ, WRITE };
  Sequence: 0..SEQUENCES-1;
  Row: 0..ROWS-1;
  Slot: 0..WINDOW-1;
  Column: 0..COLUMNS-1;
  Age: 0..AGE_LIMIT;

  Request: record
    valid: boolean;
    direction: Direction;
    sequence: Sequence;
    row: Row;
  end;

  Line: record
    sequence: Sequence;
    row: Row;
  end;

  Backlog: record
    count: 0..BACKLOG;
    item: array [0..BACKLOG-1] of Line;
  end;

  Pop: record
    valid: boolean;
    slot: Slot;
    line: Line;
  end;

  EntryState: enum { FREE, RESERVED_FOR_POP, HELD };

  Entry: record
    state: EntryState;
    direction: Direction;
    sequence: Sequence;
    row: Row;
    column: Column;
    eligible: boolean;
    age: Age;
  end;

  RowCommand: enum { NO_ROW, ACT, PRE };

  Retirement: record
    valid: boolean;
    direction: Direction;
    sequence: Sequence;
  end;

  Choice: enum { IDLE, SEND_ROW0, SEND_ROW1, ELSEWHERE, RETIRE_ELSEWHERE };

var
  -- top
  next_sequence: array [Direction] of Sequence;
  outstanding: array [Direction] of 0..MAX_OUTSTANDING;
  credits: array [Direction] of 0..BACKLOG;
  elsewhere: array [Direction] of array [Sequence] of boolean;

  -- intake
  dispatch: Request;
  input: Request;
  backlog: array [Direction] of Backlog;
  pop: array [Direction] of Pop;

  -- window
  entry: array [Slot] of Entry;
  older: array [Slot] of array [Slot] of boolean;
  retired: array [Direction] of Sequence;

  -- bank and pickers
  bank_open: boolean;
  bank_row: Row;
  row_grant: RowCommand;
  row_grant_row: Row;
  column_grant: boolean;
  report: Retirement;
  broadcast: array [0..1] of Retirement;   -- slot 0 this channel, slot 1 another
  write_mode: boolean;
  batch: 0..BATCH;

  -- checks
  completed: array [Direction] of Sequence;
  waiting: array [Direction] of 0..PROGRESS_BOUND;

function successor(s: Sequence): Sequence;
begin
  return (s + 1) % SEQUENCES;
end;

function predecessor(s: Sequence): Sequence;
begin
  return (s + SEQUENCES - 1) % SEQUENCES;
end;

function distance(d: Direction; s: Sequence): Sequence;
begin
  return (s + SEQUENCES - successor(completed[d])) % SEQUENCES;
end;

function timed_out(i: Slot): boolean;
begin
  return entry[i].state = HELD & entry[i].eligible & entry[i].age = AGE_LIMIT;
end;

function is_oldest(i: Slot; j: Slot): boolean;
begin
  return i = j | older[i][j];
end;

function broadcast_frees(d: Direction; s: Sequence): boolean;
begin
  return exists k: 0..1 do
    broadcast[k].valid & broadcast[k].direction = d & broadcast[k].sequence = predecessor(s)
  end;
end;

procedure clear_entry(i: Slot);
begin
  entry[i].state := FREE;
  undefine entry[i].direction;
  undefine entry[i].sequence;
  undefine entry[i].row;
  undefine entry[i].column;
  undefine entry[i].eligible;
  undefine entry[i].age;
  for j: Slot do
    undefine older[i][j];
    undefine older[j][i];
  end;
end;

procedure clear_request(var r: Request);
begin
  r.valid := false;
  undefine r.direction;
  undefine r.sequence;
  undefine r.row;
end;

procedure clear_retirement(var r: Retirement);
begin
  r.valid := false;
  undefine r.direction;
  undefine r.sequence;
end;

procedure clear_pop(var p: Pop);
begin
  p.valid := false;
  undefine p.slot;
  undefine p.line;
end;

-- Entries of a direction in the window or reserved for its pop
function occupancy(d: Direction): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: Slot do
    if entry[i].state != FREE then
      if entry[i].direction = d then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A free entry that direction d may take without touching the other's reserve
function free_slot_for(d: Direction): 0..WINDOW;
var free: 0..WINDOW;
    other: Direction;
    need: 0..WINDOW;
begin
  free := 0;
  for i: Slot do
    if entry[i].state = FREE then
      free := free + 1;
    end;
  end;
  if d = READ then other := WRITE; else other := READ; end;
  need := 0;
  if occupancy(other) < RESERVED then
    need := RESERVED - occupancy(other);
  end;
  if free > need then
    for i: Slot do
      if entry[i].state = FREE then
        return i + 1;
      end;
    end;
  end;
  return 0;
end;

procedure insert(i: Slot; d: Direction; s: Sequence; r: Row; table: Sequence);
begin
  if entry[i].state = HELD then
    error "insertion into an entry that another request owns";
  end;
  entry[i].state := HELD;
  entry[i].direction := d;
  entry[i].sequence := s;
  entry[i].row := r;
  entry[i].column := 0;
  entry[i].age := 0;
  entry[i].eligible := s = successor(table) | (BROADCAST_AT_INSERT & broadcast_frees(d, s));
  for j: Slot do
    if j != i then
      if entry[j].state = HELD then
        older[j][i] := true;
        older[i][j] := false;
      end;
    end;
  end;
  -- requests of a direction must enter the window in the order they arrived
  for j: Slot do
    if j != i & entry[j].state = HELD then
      if entry[j].direction = d & distance(d, entry[j].sequence) > distance(d, s) then
        error "window insertion out of arrival order";
      end;
    end;
  end;
  credits[d] := credits[d] + 1;
end;

procedure write_backlog(d: Direction; s: Sequence; r: Row);
begin
  if backlog[d].count = BACKLOG then
    error "backlog overflow";
  end;
  backlog[d].item[backlog[d].count].sequence := s;
  backlog[d].item[backlog[d].count].row := r;
  backlog[d].count := backlog[d].count + 1;
end;

startstate "reset"
begin
  for d: Direction do
    next_sequence[d] := 0;
    outstanding[d] := 0;
    credits[d] := BACKLOG;
    for s: Sequence do
      elsewhere[d][s] := false;
    end;
    backlog[d].count := 0;
    undefine backlog[d].item;
    clear_pop(pop[d]);
    retired[d] := SEQUENCES - 1;
    completed[d] := SEQUENCES - 1;
    waiting[d] := 0;
  end;
  clear_request(dispatch);
  clear_request(input);
  for i: Slot do
    clear_entry(i);
  end;
  bank_open := false;
  undefine bank_row;
  row_grant := NO_ROW;
  undefine row_grant_row;
  column_grant := false;
  clear_retirement(report);
  clear_retirement(broadcast[0]);
  clear_retirement(broadcast[1]);
  write_mode := false;
  batch := 0;
end;

ruleset choice: Choice; d: Direction do
  rule "cycle"
    (choice != IDLE | d = READ)
    & ((choice != SEND_ROW0 & choice != SEND_ROW1) | credits[d] > 0)
    & ((choice != SEND_ROW0 & choice != SEND_ROW1 & choice != ELSEWHERE)
       | outstanding[d] < MAX_OUTSTANDING)
    & (choice != RETIRE_ELSEWHERE
       | (elsewhere[d][successor(completed[d])] & retired[d] = completed[d]
          & !broadcast[1].valid))
  ==>
  var
    masked: boolean;
    block: boolean;
    starved: 0..WINDOW;
    ready: array [Slot] of boolean;
    hit_ready: array [Slot] of boolean;
    column_slot: 0..WINDOW;
    new_row_grant: RowCommand;
    new_row: Row;
    keep_open: boolean;
    other_row: boolean;
    started: boolean;
    ready_read: boolean;
    ready_write: boolean;
    starved_read: boolean;
    starved_write: boolean;
    writes_queued: 0..WINDOW + BACKLOG + 3;
    leave: boolean;
    pop_slot: array [Direction] of 0..WINDOW;
    bypass: boolean;
    take: 0..WINDOW;
    local_sequence: Sequence;
    next_broadcast: Retirement;
    done_before: array [Direction] of Sequence;
    table_before: array [Direction] of Sequence;
    count_before: array [Direction] of 0..BACKLOG;
    pop_before: array [Direction] of boolean;
  begin
    for e: Direction do
      done_before[e] := completed[e];
      table_before[e] := retired[e];
      count_before[e] := backlog[e].count;
      pop_before[e] := pop[e].valid;
    end;

    -- registered grants mask the bank for both pickers
    masked := column_grant | row_grant != NO_ROW;

    -- starvation
    starved := 0;
    for i: Slot do
      if timed_out(i) then
        if starved = 0 then
          starved := i + 1;
        elsif older[i][starved - 1] then
          starved := i + 1;
        end;
      end;
    end;
    block := false;
    for i: Slot do
      if timed_out(i) & bank_open then
        if entry[i].row != bank_row then
          block := true;
        end;
      end;
    end;

    -- ready vector
    started := false;
    for i: Slot do
      hit_ready[i] := false;
      ready[i] := false;
      if entry[i].state = HELD then
        if entry[i].column > 0 then
          started := true;
        end;
        if entry[i].eligible & bank_open then
          if entry[i].row = bank_row then
            hit_ready[i] := !block
              | (OLDEST_STARVED_ACT & starved = i + 1)
              | (STARTED_LINE_EXEMPT & entry[i].column > 0);
          end;
        end;
        ready[i] := hit_ready[i] & !masked & (entry[i].direction = WRITE) = write_mode;
      end;
    end;

    -- column picker, oldest ready
    column_slot := 0;
    for i: Slot do
      if ready[i] then
        if column_slot = 0 then
          column_slot := i + 1;
        elsif older[i][column_slot - 1] then
          column_slot := i + 1;
        end;
      end;
    end;

    -- row picker
    new_row_grant := NO_ROW;
    undefine new_row;
    if !masked then
      if bank_open then
        keep_open := exists i: Slot do hit_ready[i] end;
        other_row := exists i: Slot do entry[i].state = HELD & entry[i].row != bank_row end;
        if !keep_open & other_row then
          new_row_grant := PRE;
        end;
      else
        take := 0;
        for i: Slot do
          if entry[i].state = HELD then
            if take = 0 then
              take := i + 1;
            elsif older[i][take - 1] then
              take := i + 1;
            end;
          end;
        end;
        if OLDEST_STARVED_ACT & starved > 0 then
          take := starved;
        end;
        if take > 0 then
          new_row_grant := ACT;
          new_row := entry[take - 1].row;
        end;
      end;
    end;
    if new_row_grant = PRE & column_slot > 0 then
      error "PRE and a column command to one bank in one cycle";
    end;
    if new_row_grant = PRE & started then
      error "PRE in the middle of a line";
    end;

    -- read and write modes
    ready_read := exists i: Slot do hit_ready[i] & entry[i].direction = READ end;
    ready_write := exists i: Slot do hit_ready[i] & entry[i].direction = WRITE end;
    if OLDEST_STARVED_MODE then
      starved_read := starved > 0 & entry[starved - 1].direction = READ;
      starved_write := starved > 0 & entry[starved - 1].direction = WRITE;
    else
      starved_read := exists i: Slot do timed_out(i) & entry[i].direction = READ end;
      starved_write := exists i: Slot do timed_out(i) & entry[i].direction = WRITE end;
    end;
    writes_queued := occupancy(WRITE) + backlog[WRITE].count;
    if write_mode then
      leave := writes_queued <= WRITE_LOW | batch = BATCH | starved_read
               | (!ready_write & ready_read);
    else
      leave := writes_queued >= WRITE_HIGH | (batch = BATCH & writes_queued > 0)
               | starved_write | (!ready_read & ready_write);
    end;

    -- bank state from the registered row grant
    if row_grant = ACT then
      if bank_open then
        error "ACT to an open bank";
      end;
      bank_open := true;
      bank_row := row_grant_row;
    elsif row_grant = PRE then
      bank_open := false;
      undefine bank_row;
    end;
    row_grant := new_row_grant;
    if new_row_grant = ACT then
      row_grant_row := new_row;
    else
      undefine row_grant_row;
    end;

    -- retirement broadcast into the table
    for k: 0..1 do
      if broadcast[k].valid then
        if broadcast[k].sequence != successor(retired[broadcast[k].direction]) then
          error "broadcast that the table does not expect";
        end;
        retired[broadcast[k].direction] := broadcast[k].sequence;
        outstanding[broadcast[k].direction] := outstanding[broadcast[k].direction] - 1;
        for i: Slot do
          if entry[i].state = HELD then
            if entry[i].direction = broadcast[k].direction
               & entry[i].sequence = successor(broadcast[k].sequence) then
              entry[i].eligible := true;
            end;
          end;
        end;
      end;
    end;

    -- window ages
    for i: Slot do
      if entry[i].state = HELD & entry[i].age < AGE_LIMIT then
        entry[i].age := entry[i].age + 1;
      end;
    end;

    -- column grant and last-column report
    next_broadcast := report;
    clear_retirement(report);
    column_grant := column_slot > 0;
    if column_slot > 0 then
      alias e: entry[column_slot - 1] do
        if e.sequence != successor(completed[e.direction]) then
          error "column command ahead of an older request of its bucket";
        end;
        if batch < BATCH then
          batch := batch + 1;
        end;
        if e.column = COLUMNS - 1 then
          completed[e.direction] := e.sequence;
          report.valid := true;
          report.direction := e.direction;
          report.sequence := e.sequence;
          clear_entry(column_slot - 1);
        else
          e.column := e.column + 1;
        end;
      end;
    end;
    if leave then
      write_mode := !write_mode;
      batch := 0;
    end;

    -- backlog output goes into its reserved entry ahead of any bypass
    for e: Direction do
      if pop[e].valid then
        if entry[pop[e].slot].state != RESERVED_FOR_POP then
          error "backlog output finds its entry taken";
        end;
        insert(pop[e].slot, e, pop[e].line.sequence, pop[e].line.row, table_before[e]);
        clear_pop(pop[e]);
      end;
    end;

    -- backlog pops reserve an entry when the read starts
    for e: Direction do
      pop_slot[e] := 0;
      if backlog[e].count > 0 then
        pop_slot[e] := free_slot_for(e);
        if pop_slot[e] > 0 then
          entry[pop_slot[e] - 1].state := RESERVED_FOR_POP;
          entry[pop_slot[e] - 1].direction := e;
          pop[e].valid := true;
          pop[e].slot := pop_slot[e] - 1;
          pop[e].line := backlog[e].item[0];
          for k := 0 to BACKLOG - 2 do
            if k + 1 < backlog[e].count then
              backlog[e].item[k] := backlog[e].item[k + 1];
            end;
          end;
          backlog[e].count := backlog[e].count - 1;
          undefine backlog[e].item[backlog[e].count];
        end;
      end;
    end;

    -- partition input register: bypass or backlog write
    if input.valid then
      alias e: input.direction do
        bypass := count_before[e] = 0
                  & (!POP_BLOCKS_BYPASS | (pop_slot[e] = 0 & !pop_before[e]));
        take := 0;
        if bypass then
          take := free_slot_for(e);
        end;
        if take > 0 then
          insert(take - 1, e, input.sequence, input.row, table_before[e]);
        else
          write_backlog(e, input.sequence, input.row);
        end;
      end;
    end;
    input := dispatch;
    clear_request(dispatch);

    -- the top
    broadcast[0] := next_broadcast;
    clear_retirement(broadcast[1]);
    if choice = SEND_ROW0 | choice = SEND_ROW1 | choice = ELSEWHERE then
      local_sequence := next_sequence[d];
      next_sequence[d] := successor(local_sequence);
      outstanding[d] := outstanding[d] + 1;
      if choice = ELSEWHERE then
        elsewhere[d][local_sequence] := true;
      else
        credits[d] := credits[d] - 1;
        dispatch.valid := true;
        dispatch.direction := d;
        dispatch.sequence := local_sequence;
        if choice = SEND_ROW0 then dispatch.row := 0; else dispatch.row := 1; end;
      end;
    end;
    if choice = RETIRE_ELSEWHERE then
      local_sequence := successor(completed[d]);
      elsewhere[d][local_sequence] := false;
      completed[d] := local_sequence;
      broadcast[1].valid := true;
      broadcast[1].direction := d;
      broadcast[1].sequence := local_sequence;
    end;

    -- progress of the next request of each bucket when this channel holds it
    for e: Direction do
      if completed[e] = done_before[e]
         & successor(completed[e]) != next_sequence[e]
         & !elsewhere[e][successor(completed[e])] then
        if waiting[e] = PROGRESS_BOUND then
          error "the next request of a bucket waits past the progress bound";
        end;
        waiting[e] := waiting[e] + 1;
      else
        waiting[e] := 0;
      end;
    end;
  end;
end;

invariant "eligible bit matches the table"
  forall i: Slot do
    entry[i].state != HELD
    | entry[i].eligible = (entry[i].sequence = successor(retired[entry[i].direction]))
  end;

invariant "credits cover every request outside the window"
  forall e: Direction do
    credits[e] + backlog[e].count
    + (pop[e].valid ? 1 : 0)
    + ((input.valid & input.direction = e) ? 1 : 0)
    + ((dispatch.valid & dispatch.direction = e) ? 1 : 0)
    = BACKLOG
  end;
