-- One channel's intake, window, pickers, batches and refresh, cycle by cycle

const
  SEQUENCES: 3;
  MAX_OUTSTANDING: 2;
  COLUMNS: 2;          -- column commands per line
  WINDOW: 3;
  RESERVED: 1;         -- entries held for each direction
  BACKLOG: 2;          -- backlog depth, and the top's credits for it
  ROWS: 2;
  STARVE_AGE: 2;       -- starvation age, in cycles
  WRITE_AGE: 2;
  READ_AGE: 2;
  AGE_MAX: 2;          -- the largest of the three ages, where the count saturates
  WRITE_HIGH: 2;
  WRITE_LOW: 0;
  WRITE_BATCH: 2;      -- column commands in a write batch
  READ_BATCH: 2;
  BATCH_MAX: 2;        -- the larger of the two, where the count saturates
  DRAIN_CYCLES: 4;     -- longest wait for the started lines of a batch that is due to end
  STALL_CYCLES: 6;     -- cycles without a command of the batch before it gives way
  REFRESH_WAIT: 3;     -- cycles from PREab to the end of a refresh
  REFRESHES: 1;        -- refreshes that the surroundings may request in one run
  RECENT_CYCLES: 2;    -- cycles after a column command in which its row stays open
  KEEP_ENTRIES: 1;     -- entries of the other direction that its pops fill first
  BLOCKED_LINES: 1;    -- line budget of a blocked bank
  PROGRESS_BOUND: 49;  -- cycles the next request of a bucket may wait
  OTHER_REQUESTS: 0;   -- requests of other buckets at once, which take entries but follow no sequence
  PROGRESS_CHECK: true;  -- the bound above, which the intake run leaves out
  WATCH_WRITES: false;   -- the direction whose progress the bound watches

  -- rules of the design, each of which a variant turns off
  TIMED_OUT_ACT: true;         -- a blocked bank gives its ACT only to a timed-out entry
  STARTED_LINE_EXEMPT: true;   -- a started line is not blocked and holds its row
  STARTED_CURRENT_ONLY: true;  -- a started line holds its row only in its own direction
  POP_BLOCKS_BYPASS: true;     -- no bypass while a pop of its kind is in flight
  BROADCAST_AT_INSERT: true;
  TIMED_OUT_EXEMPT: true;      -- timed-out hits of the current direction are not blocked
  BLOCKED_LINE_BUDGET: true;   -- and hold the row only while their direction has budget left
  NO_ROW_AT_TURN: true;        -- no row command in the first cycle of a new mode
  ACT_FOR_DIRECTION: true;     -- a bank that the current direction needs takes its ACT from it
  CURRENT_FIRST: true;         -- row commands go to the current direction first
  RECENT_ROW_HOLD: true;       -- a recent column command holds its row
  SERVED_GUARD: true;          -- ages and low watermark wait until the batch's oldest has issued
  READ_BATCH_WITH_WATERMARK: true;  -- the read batch limit acts only with enough writes queued
  POP_PRIORITY: true;          -- pops fill the other direction's entries first
  DRAIN_BEFORE_TURN: true;     -- a batch that is due to end starts no line and lets its lines finish
  TURN_TO_ELIGIBLE: true;      -- the mode turns only toward a direction with an eligible entry
  STALL_ESCAPE: true;          -- a stalled batch gives way to ready hits of the other direction

type
  Direction: enum { READ, WRITE };
  Sequence: 0..SEQUENCES-1;
  Row: scalarset(ROWS);
  Slot: 0..WINDOW-1;
  Column: 0..COLUMNS-1;
  Age: 0..AGE_MAX;

  Request: record
    valid: boolean;
    direction: Direction;
    other: boolean;      -- of another bucket, with no sequence to follow
    sequence: Sequence;
    row: Row;
  end;

  Line: record
    other: boolean;
    sequence: Sequence;
    row: Row;
  end;

  Backlog: record
    count: 0..BACKLOG;
    item: array [0..BACKLOG-1] of Line;
  end;

  -- a stage of the pop pipeline, shared by both backlogs
  Pop: record
    valid: boolean;
    direction: Direction;
    line: Line;
  end;

  Entry: record
    valid: boolean;
    direction: Direction;
    other: boolean;
    sequence: Sequence;
    row: Row;
    column: Column;    -- column commands issued
    eligible: boolean;
    age: Age;
    served: boolean;   -- has issued a column command in this batch
  end;

  RowCommand: enum { NO_ROW, ACT, PRE, PREAB };

  Retirement: record
    valid: boolean;
    direction: Direction;
    sequence: Sequence;
  end;

  RefreshState: enum { REFRESH_IDLE, REFRESH_DRAIN, REFRESH_WAITING };

  Choice: enum { IDLE, SEND, SEND_OTHER, ELSEWHERE, RETIRE_ELSEWHERE, REFRESH };

var
  -- top
  next_sequence: array [Direction] of Sequence;
  outstanding: array [Direction] of 0..MAX_OUTSTANDING;
  credits: array [Direction] of 0..BACKLOG;
  elsewhere: array [Direction] of array [Sequence] of boolean;
  refreshes_left: 0..REFRESHES;
  others: 0..OTHER_REQUESTS;

  -- intake
  dispatch: Request;
  input: Request;
  backlog: array [Direction] of Backlog;
  read_stage: Pop;     -- register-file output
  pop_stage: Pop;      -- waits here while the bypass has the insertion port
  pop_turn_write: boolean;

  -- window
  entry: array [Slot] of Entry;
  older: array [Slot] of array [Slot] of boolean;
  retired: array [Direction] of Sequence;
  oldest: 0..WINDOW;   -- registered oldest eligible entry of the current direction, slot + 1

  -- bank, pickers and batches
  bank_open: boolean;
  bank_row: Row;
  row_grant: RowCommand;
  row_grant_row: Row;
  column_grant: 0..WINDOW;   -- registered column grant, slot + 1
  report: Retirement;
  broadcast: array [0..1] of Retirement;   -- slot 0 this channel, slot 1 another
  current_waiting: boolean;  -- an entry of the current direction wanted a row command
  recent_count: 0..RECENT_CYCLES;
  blocked_lines: 0..BLOCKED_LINES;   -- lines finished while the bank is blocked
  budget_owner: array [Direction] of boolean;   -- directions that own the line budget
  write_mode: boolean;
  turned: boolean;           -- the mode changed at the end of the last cycle
  batch: 0..BATCH_MAX;
  batch_served: boolean;     -- the batch's oldest eligible entry has issued in it
  draining: boolean;
  drain_count: 0..DRAIN_CYCLES - 1;
  idle_count: 0..STALL_CYCLES - 1;

  -- refresh
  refresh_due: boolean;
  refresh_state: RefreshState;
  refresh_count: 0..REFRESH_WAIT - 1;
  hold: boolean;

  -- checks
  completed: array [Direction] of Sequence;
  watched: Direction;   -- the direction whose progress this run bounds
  waiting: 0..PROGRESS_BOUND;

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

function mode_direction(): Direction;
begin
  if write_mode then return WRITE; else return READ; end;
end;

function hits(i: Slot): boolean;
begin
  return entry[i].valid & bank_open & entry[i].row = bank_row;
end;

function started(i: Slot): boolean;
begin
  return entry[i].valid & entry[i].column > 0;
end;

function timed_out(i: Slot): boolean;
begin
  return entry[i].valid & entry[i].eligible & entry[i].age >= STARVE_AGE;
end;

-- the blocked bank has no line budget left for direction d
function spent(d: Direction): boolean;
begin
  return BLOCKED_LINE_BUDGET & (blocked_lines = BLOCKED_LINES | !budget_owner[d]);
end;

-- A timed-out hit of direction d that a blocked bank leaves alone. The budget
-- is that of the current mode, which the row picker tests also in the first
-- cycle of a new mode, when its flags still describe the old direction.
function exempt_hit(i: Slot; d: Direction): boolean;
begin
  return TIMED_OUT_EXEMPT & timed_out(i) & hits(i) & entry[i].direction = d
         & !spent(mode_direction());
end;

-- a started line of direction d that holds its row
function started_hit(i: Slot; d: Direction): boolean;
begin
  return STARTED_LINE_EXEMPT & started(i) & hits(i)
         & (entry[i].direction = d | !STARTED_CURRENT_ONLY);
end;

function aged(d: Direction): boolean;
begin
  return exists i: Slot do
    entry[i].valid & entry[i].eligible & entry[i].direction = d
    & entry[i].age >= (d = WRITE ? WRITE_AGE : READ_AGE)
  end;
end;

function broadcast_frees(d: Direction; s: Sequence): boolean;
begin
  return exists k: 0..1 do
    broadcast[k].valid & broadcast[k].direction = d & broadcast[k].sequence = predecessor(s)
  end;
end;

procedure clear_entry(i: Slot);
begin
  entry[i].valid := false;
  undefine entry[i].direction;
  undefine entry[i].other;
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
  undefine r.other;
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
  undefine p.direction;
  undefine p.line;
end;

-- Entries of a direction in the window or in the pop pipeline
function occupancy(d: Direction): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for i: Slot do
    if entry[i].valid then
      if entry[i].direction = d then
        n := n + 1;
      end;
    end;
  end;
  if read_stage.valid then
    if read_stage.direction = d then n := n + 1; end;
  end;
  if pop_stage.valid then
    if pop_stage.direction = d then n := n + 1; end;
  end;
  return n;
end;

-- Room for one more of direction d beyond the other's reserve, with extra
-- entries taken by a pop that starts in this cycle
function has_room(d: Direction; extra_read: 0..1; extra_write: 0..1): boolean;
var reads: 0..WINDOW + 1;
    writes: 0..WINDOW + 1;
    needed: 0..2 * WINDOW + 2;
begin
  reads := occupancy(READ) + extra_read;
  writes := occupancy(WRITE) + extra_write;
  needed := reads + writes;
  if d = READ & writes < RESERVED then
    needed := needed + RESERVED - writes;
  end;
  if d = WRITE & reads < RESERVED then
    needed := needed + RESERVED - reads;
  end;
  return needed < WINDOW;
end;

-- Lowest free entry, slot + 1, or 0 when the window is full
function lowest_free(): 0..WINDOW;
begin
  for j: Slot do
    if !entry[j].valid then
      return j + 1;
    end;
  end;
  return 0;
end;

procedure insert(i: 0..WINDOW; d: Direction; other: boolean; s: Sequence; r: Row;
                 table: Sequence);
begin
  if i = 0 then
    error "insertion into a full window";
  end;
  if entry[i - 1].valid then
    error "insertion into an entry that another request holds";
  end;
  alias e: entry[i - 1] do
    e.valid := true;
    e.direction := d;
    e.other := other;
    e.row := r;
    e.column := 0;
    e.age := 0;
    e.served := false;
    if other then
      e.eligible := true;
    else
      e.sequence := s;
      e.eligible := s = successor(table) | (BROADCAST_AT_INSERT & broadcast_frees(d, s));
    end;
  end;
  for j: Slot do
    if j != i - 1 & entry[j].valid then
      older[j][i - 1] := true;
      older[i - 1][j] := false;
    end;
  end;
  -- requests of a direction must enter the window in the order they arrived
  if !other then
    for j: Slot do
      if j != i - 1 & entry[j].valid then
        if entry[j].direction = d & !entry[j].other then
          if distance(d, entry[j].sequence) > distance(d, s) then
            error "window insertion out of arrival order";
          end;
        end;
      end;
    end;
  end;
  credits[d] := credits[d] + 1;
end;

procedure write_backlog(d: Direction; other: boolean; s: Sequence; r: Row);
begin
  if backlog[d].count = BACKLOG then
    error "backlog overflow";
  end;
  backlog[d].item[backlog[d].count].other := other;
  if !other then
    backlog[d].item[backlog[d].count].sequence := s;
  end;
  backlog[d].item[backlog[d].count].row := r;
  backlog[d].count := backlog[d].count + 1;
end;

startstate "reset"
begin
  watched := WATCH_WRITES ? WRITE : READ;
  waiting := 0;
  for d: Direction do
    next_sequence[d] := 0;
    outstanding[d] := 0;
    credits[d] := BACKLOG;
    for s: Sequence do
      elsewhere[d][s] := false;
    end;
    backlog[d].count := 0;
    undefine backlog[d].item;
    retired[d] := SEQUENCES - 1;
    completed[d] := SEQUENCES - 1;
  end;
  refreshes_left := REFRESHES;
  others := 0;
  clear_request(dispatch);
  clear_request(input);
  clear_pop(read_stage);
  clear_pop(pop_stage);
  pop_turn_write := false;
  for i: Slot do
    clear_entry(i);
  end;
  oldest := 0;
  for i: Slot do
    undefine entry[i].served;
  end;
  current_waiting := false;
  recent_count := 0;
  blocked_lines := 0;
  for e: Direction do
    budget_owner[e] := true;
  end;
  batch_served := false;
  bank_open := false;
  undefine bank_row;
  row_grant := NO_ROW;
  undefine row_grant_row;
  column_grant := 0;
  clear_retirement(report);
  clear_retirement(broadcast[0]);
  clear_retirement(broadcast[1]);
  write_mode := false;
  turned := false;
  batch := 0;
  draining := false;
  drain_count := 0;
  idle_count := 0;
  refresh_due := false;
  refresh_state := REFRESH_IDLE;
  refresh_count := 0;
  hold := false;
end;

-- One cycle of the channel, with the event that the surroundings chose
procedure cycle(choice: Choice; d: Direction);
var
  mode: Direction;
  summary: Direction;
  masked: boolean;
  blocked: array [Direction] of boolean;
  blocking: boolean;
  oldest_served: boolean;
  oldest_next: 0..WINDOW;
  hit_ready: array [Slot] of boolean;
  ready: array [Slot] of boolean;
  column_slot: 0..WINDOW;
  new_row_grant: RowCommand;
  new_row: Row;
  held_open: boolean;
  current_demand: boolean;
  wanted: array [Slot] of boolean;
  current_wanted: boolean;
  take: 0..WINDOW;
  grant_pending: boolean;
  refresh_issue: boolean;
  refresh_due_next: boolean;
  refresh_state_next: RefreshState;
  eligible_read: boolean;
  eligible_write: boolean;
  read_hit_ready: boolean;
  write_hit_ready: boolean;
  queued_writes: 0..WINDOW + BACKLOG;
  stalled: boolean;
  batch_command: boolean;
  column_last: boolean;
  line_open: boolean;
  to_write: boolean;
  to_read: boolean;
  turn_due: boolean;
  batch_start: boolean;
  read_pop_possible: boolean;
  write_pop_possible: boolean;
  read_pop: boolean;
  write_pop: boolean;
  read_in_flight: boolean;
  write_in_flight: boolean;
  read_bypass: boolean;
  write_bypass: boolean;
  bypass: boolean;
  pop_insert: boolean;
  read_stage_moves: boolean;
  insert_slot: 0..WINDOW;
  pop_direction: Direction;
  extra_read: 0..1;
  extra_write: 0..1;
  local_sequence: Sequence;
  next_broadcast: Retirement;
  done_before: array [Direction] of Sequence;
  table_before: array [Direction] of Sequence;
begin
  for e: Direction do
    done_before[e] := completed[e];
    table_before[e] := retired[e];
  end;
  mode := mode_direction();

  -- registered grants mask the bank for both pickers
  masked := column_grant > 0 | row_grant != NO_ROW;

  -- blocking for each direction, of which only the current one acts on the pickers
  for e: Direction do
    blocked[e] := exists i: Slot do timed_out(i) & entry[i].direction = e & !hits(i) end;
  end;
  blocking := blocked[mode];

  -- The row picker's flags of started lines and timed-out hits are registered
  -- for the mode of the cycle before, so after a turn they describe the old one.
  summary := mode;
  if turned then
    summary := write_mode ? READ : WRITE;
  end;

  -- oldest eligible entry of the current direction, where a slot freed in
  -- the last cycle still holds the served mark of the entry that left it
  oldest_served := false;
  if oldest > 0 then
    oldest_served := entry[oldest - 1].served;
  end;
  for i: Slot do
    if !entry[i].valid then
      undefine entry[i].served;
    end;
  end;
  oldest_next := 0;
  for i: Slot do
    if entry[i].valid then
      if entry[i].eligible & entry[i].direction = mode then
        if oldest_next = 0 then
          oldest_next := i + 1;
        elsif older[i][oldest_next - 1] then
          oldest_next := i + 1;
        end;
      end;
    end;
  end;

  -- ready vector
  for i: Slot do
    hit_ready[i] := false;
    ready[i] := false;
    if entry[i].valid then
      if entry[i].eligible & hits(i) then
        hit_ready[i] := !blocking | (STARTED_LINE_EXEMPT & started(i)) | exempt_hit(i, mode);
      end;
      ready[i] := hit_ready[i] & entry[i].direction = mode & !masked & !hold
                  & (!draining | started(i));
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

  -- row picker: the entries that want a row command, before the masks
  if bank_open then
    if blocking then
      held_open := exists i: Slot do started_hit(i, summary) | exempt_hit(i, summary) end;
    else
      held_open := (exists i: Slot do
                      (hits(i) & entry[i].eligible & entry[i].direction = mode)
                      | started_hit(i, summary)
                    end)
                   | (RECENT_ROW_HOLD & recent_count > 0);
    end;
    for i: Slot do
      wanted[i] := entry[i].valid & !hits(i) & !held_open;
    end;
  else
    current_demand := exists i: Slot do entry[i].valid & entry[i].direction = mode end;
    for i: Slot do
      wanted[i] := entry[i].valid
                   & ((TIMED_OUT_ACT & blocking)
                      ? timed_out(i) & entry[i].direction = mode
                      : (!ACT_FOR_DIRECTION | entry[i].direction = mode | !current_demand));
    end;
  end;
  current_wanted := exists i: Slot do wanted[i] & entry[i].direction = mode end;

  -- highest-ranked candidate, the current direction first
  new_row_grant := NO_ROW;
  undefine new_row;
  if !masked & !hold & !(NO_ROW_AT_TURN & turned) then
    take := 0;
    for i: Slot do
      if wanted[i] & (!CURRENT_FIRST | !current_waiting | entry[i].direction = mode) then
        if take = 0 then
          take := i + 1;
        elsif older[i][take - 1] then
          take := i + 1;
        end;
      end;
    end;
    if take > 0 then
      if bank_open then
        new_row_grant := PRE;
      else
        new_row_grant := ACT;
        new_row := entry[take - 1].row;
      end;
    end;
  end;
  if new_row_grant = PRE & column_slot > 0 then
    error "PRE and a column command to one bank in one cycle";
  end;
  -- A started line of the other direction may lose its row, because it cannot
  -- issue before the mode turns.
  if new_row_grant = PRE
     & (exists i: Slot do started(i) & hits(i) & entry[i].direction = mode end) then
    error "PRE in the middle of a line";
  end;

  -- refresh sequence, whose PREab waits for a cycle without a registered grant
  grant_pending := column_grant > 0 | row_grant != NO_ROW;
  refresh_issue := refresh_state = REFRESH_DRAIN & !grant_pending;
  refresh_due_next := refresh_due | choice = REFRESH;
  refresh_state_next := refresh_state;
  if refresh_state = REFRESH_IDLE then
    if refresh_due then
      refresh_state_next := REFRESH_DRAIN;
    end;
  elsif refresh_state = REFRESH_DRAIN then
    if refresh_issue then
      refresh_due_next := choice = REFRESH;
      refresh_state_next := REFRESH_WAITING;
      refresh_count := REFRESH_WAIT - 1;
    end;
  elsif refresh_count = 0 then
    refresh_state_next := REFRESH_IDLE;
  else
    refresh_count := refresh_count - 1;
  end;
  if refresh_issue then
    if column_slot > 0 | new_row_grant != NO_ROW then
      error "entry grant beside a refresh command";
    end;
    new_row_grant := PREAB;
  end;

  -- read and write batches
  eligible_read := exists i: Slot do entry[i].valid & entry[i].eligible & entry[i].direction = READ end;
  eligible_write := exists i: Slot do entry[i].valid & entry[i].eligible & entry[i].direction = WRITE end;
  read_hit_ready := exists i: Slot do hit_ready[i] & entry[i].direction = READ end;
  write_hit_ready := exists i: Slot do hit_ready[i] & entry[i].direction = WRITE end;
  queued_writes := occupancy(WRITE) + backlog[WRITE].count;
  stalled := STALL_ESCAPE & idle_count = STALL_CYCLES - 1;
  batch_command := false;
  column_last := false;
  if column_grant > 0 then
    batch_command := entry[column_grant - 1].direction = mode;
    column_last := entry[column_grant - 1].column = COLUMNS - 1;
  end;
  to_write := (eligible_write | !TURN_TO_ELIGIBLE)
              & ((batch >= READ_BATCH & (queued_writes >= WRITE_HIGH | !READ_BATCH_WITH_WATERMARK))
                 | (aged(WRITE) & (batch_served | !SERVED_GUARD))
                 | !eligible_read);
  to_read := (eligible_read | !TURN_TO_ELIGIBLE)
             & (batch >= WRITE_BATCH
                | (queued_writes <= WRITE_LOW & (batch_served | !SERVED_GUARD))
                | (aged(READ) & (batch_served | !SERVED_GUARD))
                | !eligible_write);
  to_write := to_write | (stalled & !read_hit_ready & write_hit_ready);
  to_read := to_read | (stalled & !write_hit_ready & read_hit_ready);
  turn_due := write_mode ? to_read : to_write;
  line_open := (exists i: Slot do started(i) & entry[i].direction = mode end)
               | (batch_command & !column_last);
  if DRAIN_BEFORE_TURN then
    batch_start := turn_due & draining & (!line_open | drain_count = DRAIN_CYCLES - 1);
  else
    batch_start := turn_due;
  end;

  -- intake decisions, from the state at the start of the cycle
  read_in_flight := (read_stage.valid & read_stage.direction = READ)
                    | (pop_stage.valid & pop_stage.direction = READ);
  write_in_flight := (read_stage.valid & read_stage.direction = WRITE)
                     | (pop_stage.valid & pop_stage.direction = WRITE);
  read_pop_possible := backlog[READ].count > 0 & has_room(READ, 0, 0)
                       & (!read_stage.valid | !pop_stage.valid);
  write_pop_possible := backlog[WRITE].count > 0 & has_room(WRITE, 0, 0)
                        & (!read_stage.valid | !pop_stage.valid);
  read_pop := read_pop_possible & (!write_pop_possible | !pop_turn_write);
  write_pop := write_pop_possible & (!read_pop_possible | pop_turn_write);
  extra_read := read_pop ? 1 : 0;
  extra_write := write_pop ? 1 : 0;
  read_bypass := input.valid & input.direction = READ & backlog[READ].count = 0
                 & (!POP_BLOCKS_BYPASS | !read_in_flight)
                 & has_room(READ, extra_read, extra_write);
  write_bypass := input.valid & input.direction = WRITE & backlog[WRITE].count = 0
                  & (!POP_BLOCKS_BYPASS | !write_in_flight)
                  & has_room(WRITE, extra_read, extra_write);
  bypass := read_bypass | write_bypass;
  pop_insert := pop_stage.valid & !bypass;
  insert_slot := lowest_free();
  read_stage_moves := read_stage.valid & (!pop_stage.valid | pop_insert);

  -- bank state from the registered row grant
  if row_grant = ACT then
    if bank_open then
      error "ACT to an open bank";
    end;
    bank_open := true;
    bank_row := row_grant_row;
  elsif row_grant = PRE | row_grant = PREAB then
    bank_open := false;
    undefine bank_row;
  end;
  if column_grant > 0 then
    recent_count := RECENT_CYCLES;
  elsif recent_count > 0 then
    recent_count := recent_count - 1;
  end;

  -- line budget of the blocked bank, from the registered grants
  if BLOCKED_LINE_BUDGET then
    if !blocked[READ] & !blocked[WRITE] then
      blocked_lines := 0;
      for e: Direction do
        budget_owner[e] := true;
      end;
    elsif row_grant = ACT then
      -- the ACT was granted in the mode of the cycle before
      blocked_lines := 0;
      for e: Direction do
        budget_owner[e] := e = summary;
      end;
    elsif column_last & blocked_lines < BLOCKED_LINES then
      blocked_lines := blocked_lines + 1;
    end;

    -- The count and its owner are read only at a hit, and a closed bank is
    -- reopened by an ACT, which restarts both.
    if !bank_open then
      undefine blocked_lines;
      undefine budget_owner;
    elsif blocked_lines = BLOCKED_LINES then
      undefine budget_owner;
    end;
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
        if entry[i].valid then
          if entry[i].direction = broadcast[k].direction & !entry[i].other then
            if entry[i].sequence = successor(broadcast[k].sequence) then
              entry[i].eligible := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- window ages and batch marks
  for i: Slot do
    if entry[i].valid then
      if entry[i].age < AGE_MAX then
        entry[i].age := entry[i].age + 1;
      end;
      if batch_start then
        entry[i].served := false;
      elsif column_grant = i + 1 & entry[i].direction = mode then
        entry[i].served := true;
      end;
    end;
  end;

  -- registered column grant into its entry, and the last-column report
  next_broadcast := report;
  clear_retirement(report);
  if column_grant > 0 then
    alias e: entry[column_grant - 1] do
      if e.column = COLUMNS - 1 then
        if e.other then
          others := others - 1;
        else
          completed[e.direction] := e.sequence;
          report.valid := true;
          report.direction := e.direction;
          report.sequence := e.sequence;
        end;
        clear_entry(column_grant - 1);
      else
        e.column := e.column + 1;
      end;
    end;
  end;

  -- new column grant
  if column_slot > 0 then
    alias e: entry[column_slot - 1] do
      if !e.other then
        if e.sequence != successor(completed[e.direction]) then
          error "column command ahead of an older request of its bucket";
        end;
      end;
    end;
  end;
  column_grant := column_slot;
  oldest := oldest_next;

  current_waiting := current_wanted;

  -- batch counters
  turned := batch_start;
  if batch_start then
    write_mode := !write_mode;
    batch := 0;
    idle_count := 0;
    drain_count := 0;
    draining := false;
    batch_served := false;
  else
    draining := turn_due;
    batch_served := batch_served | oldest_served;
    if turn_due & drain_count < DRAIN_CYCLES - 1 then
      drain_count := drain_count + 1;
    elsif !turn_due then
      drain_count := 0;
    end;
    if batch_command & batch < BATCH_MAX then
      batch := batch + 1;
    end;
    if batch_command then
      idle_count := 0;
    elsif idle_count < STALL_CYCLES - 1 & !hold then
      idle_count := idle_count + 1;
    end;
  end;

  -- refresh registers
  refresh_due := refresh_due_next;
  refresh_state := refresh_state_next;
  if refresh_state != REFRESH_WAITING then
    refresh_count := 0;
  end;
  hold := refresh_state_next != REFRESH_IDLE | refresh_due_next;

  -- insertion port: the request in the input register first, else the pop
  if bypass then
    if input.other then
      insert(insert_slot, input.direction, true, 0, input.row, 0);
    else
      insert(insert_slot, input.direction, false, input.sequence, input.row,
             table_before[input.direction]);
    end;
  elsif pop_stage.valid then
    if pop_stage.line.other then
      insert(insert_slot, pop_stage.direction, true, 0, pop_stage.line.row, 0);
    else
      insert(insert_slot, pop_stage.direction, false, pop_stage.line.sequence,
             pop_stage.line.row, table_before[pop_stage.direction]);
    end;
  end;

  -- pop pipeline
  if read_stage_moves then
    pop_stage := read_stage;
  elsif pop_insert then
    clear_pop(pop_stage);
  end;
  if read_pop | write_pop then
    if read_pop then pop_direction := READ; else pop_direction := WRITE; end;
    alias b: backlog[pop_direction] do
      read_stage.valid := true;
      read_stage.direction := pop_direction;
      read_stage.line := b.item[0];
      for k := 0 to BACKLOG - 2 do
        if k + 1 < b.count then
          b.item[k] := b.item[k + 1];
        end;
      end;
      b.count := b.count - 1;
      undefine b.item[b.count];
    end;
  elsif read_stage_moves then
    clear_pop(read_stage);
  end;
  -- Once the other direction holds its entries, the current one pops first.
  if POP_PRIORITY then
    pop_turn_write := (mode = WRITE) ? occupancy(READ) >= KEEP_ENTRIES
                                      : occupancy(WRITE) < KEEP_ENTRIES;
  elsif read_pop_possible & write_pop_possible then
    pop_turn_write := !pop_turn_write;
  end;

  -- backlog write
  if input.valid & !bypass then
    if input.other then
      write_backlog(input.direction, true, 0, input.row);
    else
      write_backlog(input.direction, false, input.sequence, input.row);
    end;
  end;
  input := dispatch;
  clear_request(dispatch);

  -- the top
  broadcast[0] := next_broadcast;
  clear_retirement(broadcast[1]);
  if choice = SEND | choice = ELSEWHERE then
    local_sequence := next_sequence[d];
    next_sequence[d] := successor(local_sequence);
    outstanding[d] := outstanding[d] + 1;
    if choice = ELSEWHERE then
      elsewhere[d][local_sequence] := true;
    else
      credits[d] := credits[d] - 1;
      dispatch.valid := true;
      dispatch.direction := d;
      dispatch.other := false;
      dispatch.sequence := local_sequence;
    end;
  end;
  if choice = SEND_OTHER then
    others := others + 1;
    credits[d] := credits[d] - 1;
    dispatch.valid := true;
    dispatch.direction := d;
    dispatch.other := true;
  end;
  if choice = RETIRE_ELSEWHERE then
    local_sequence := successor(completed[d]);
    elsewhere[d][local_sequence] := false;
    completed[d] := local_sequence;
    broadcast[1].valid := true;
    broadcast[1].direction := d;
    broadcast[1].sequence := local_sequence;
  end;
  if choice = REFRESH then
    refreshes_left := refreshes_left - 1;
  end;

  -- progress of the next request of the watched bucket when this channel holds it
  if PROGRESS_CHECK & completed[watched] = done_before[watched]
     & successor(completed[watched]) != next_sequence[watched]
     & !elsewhere[watched][successor(completed[watched])] then
    if waiting = PROGRESS_BOUND then
      error "the next request of a bucket waits past the progress bound";
    end;
    waiting := waiting + 1;
  else
    waiting := 0;
  end;
end;

-- Sequence numbers matter only relative to each other, so each direction is
-- turned so that its last completed request reads SEQUENCES - 1.
procedure normalize();
var shift: Sequence;
    seen: array [Sequence] of boolean;
begin
  for e: Direction do
    shift := (2 * SEQUENCES - 1 - completed[e]) % SEQUENCES;
    if shift != 0 then
      next_sequence[e] := (next_sequence[e] + shift) % SEQUENCES;
      retired[e] := (retired[e] + shift) % SEQUENCES;
      completed[e] := (completed[e] + shift) % SEQUENCES;
      for s: Sequence do
        seen[s] := elsewhere[e][s];
      end;
      for s: Sequence do
        elsewhere[e][(s + shift) % SEQUENCES] := seen[s];
      end;
      for i: Slot do
        if entry[i].valid then
          if entry[i].direction = e & !entry[i].other then
            entry[i].sequence := (entry[i].sequence + shift) % SEQUENCES;
          end;
        end;
      end;
      for k := 0 to BACKLOG - 1 do
        if k < backlog[e].count then
          if !backlog[e].item[k].other then
            backlog[e].item[k].sequence := (backlog[e].item[k].sequence + shift) % SEQUENCES;
          end;
        end;
      end;
      if read_stage.valid then
        if read_stage.direction = e & !read_stage.line.other then
          read_stage.line.sequence := (read_stage.line.sequence + shift) % SEQUENCES;
        end;
      end;
      if pop_stage.valid then
        if pop_stage.direction = e & !pop_stage.line.other then
          pop_stage.line.sequence := (pop_stage.line.sequence + shift) % SEQUENCES;
        end;
      end;
      if input.valid then
        if input.direction = e & !input.other then
          input.sequence := (input.sequence + shift) % SEQUENCES;
        end;
      end;
      if dispatch.valid then
        if dispatch.direction = e & !dispatch.other then
          dispatch.sequence := (dispatch.sequence + shift) % SEQUENCES;
        end;
      end;
      if report.valid then
        if report.direction = e then
          report.sequence := (report.sequence + shift) % SEQUENCES;
        end;
      end;
      for k: 0..1 do
        if broadcast[k].valid then
          if broadcast[k].direction = e then
            broadcast[k].sequence := (broadcast[k].sequence + shift) % SEQUENCES;
          end;
        end;
      end;
    end;
  end;
end;

ruleset d: Direction; r: Row do
  rule "send"
    credits[d] > 0 & outstanding[d] < MAX_OUTSTANDING
  ==>
  begin
    cycle(SEND, d);
    dispatch.row := r;
    normalize();
  end;

  rule "send other"
    others < OTHER_REQUESTS & credits[d] > 0
  ==>
  begin
    cycle(SEND_OTHER, d);
    dispatch.row := r;
    normalize();
  end;
end;

ruleset choice: Choice; d: Direction do
  rule "cycle"
    choice != SEND & choice != SEND_OTHER
    & ((choice != IDLE & choice != REFRESH) | d = READ)
    & (choice != ELSEWHERE | outstanding[d] < MAX_OUTSTANDING)
    & (choice != RETIRE_ELSEWHERE
       | (elsewhere[d][successor(completed[d])] & retired[d] = completed[d]
          & !broadcast[1].valid))
    & (choice != REFRESH | refreshes_left > 0)
  ==>
  begin
    cycle(choice, d);
    normalize();
  end;
end;

invariant "eligible bit matches the table"
  forall i: Slot do
    !entry[i].valid | entry[i].other
    | entry[i].eligible = (entry[i].sequence = successor(retired[entry[i].direction]))
  end;

invariant "credits cover every request outside the window"
  forall e: Direction do
    credits[e] + backlog[e].count
    + ((read_stage.valid & read_stage.direction = e) ? 1 : 0)
    + ((pop_stage.valid & pop_stage.direction = e) ? 1 : 0)
    + ((input.valid & input.direction = e) ? 1 : 0)
    + ((dispatch.valid & dispatch.direction = e) ? 1 : 0)
    = BACKLOG
  end;
