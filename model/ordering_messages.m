-- Same-ID ordering between the top and two channels, as messages

const
  CHANNELS: 2;
  BUCKETS: 1;
  SEQUENCES: 4;        -- sequence numbers wrap at 4, as the 6-bit field wraps at 64
  MAX_OUTSTANDING: 3;  -- one less than SEQUENCES, as 63 is to 64
  IN_FLIGHT: 3;        -- requests outstanding over all buckets
  COLUMNS: 2;          -- column commands per line
  LINK_DEPTH: 2;       -- broadcasts in flight to one channel

  -- A request may not reach a channel ahead of a broadcast that the top sent
  -- to it before the request was accepted. Set to false to see the wrap hazard.
  BROADCAST_FIRST: true;

type
  Channel: scalarset(CHANNELS);
  Direction: enum { READ, WRITE };
  Bucket: scalarset(BUCKETS);
  Sequence: 0..SEQUENCES-1;
  Column: 0..COLUMNS-1;
  Depth: 0..IN_FLIGHT;

  Place: enum { FREE, DISPATCHED, HELD, REPORTED };

  Request: record
    place: Place;
    channel: Channel;
    behind: 0..LINK_DEPTH;    -- broadcasts to its channel sent before it was accepted
    column: Column;    -- next column command to issue
  end;

  Message: record
    direction: Direction;
    bucket: Bucket;
    sequence: Sequence;
  end;

  Queue: record
    count: 0..LINK_DEPTH;
    item: array [0..LINK_DEPTH-1] of Message;
  end;

var
  -- top
  next_sequence: array [Direction] of array [Bucket] of Sequence;
  outstanding: array [Direction] of array [Bucket] of 0..MAX_OUTSTANDING;
  top_retired: array [Direction] of array [Bucket] of Sequence;
  in_flight: Depth;

  -- requests by bucket and sequence, wherever they are
  request: array [Direction] of array [Bucket] of array [Sequence] of Request;

  -- links
  report: array [Channel] of Queue;
  broadcast: array [Channel] of Queue;

  -- channels
  retired: array [Channel] of array [Direction] of array [Bucket] of Sequence;

  -- last request of each bucket whose last column has issued, in any channel
  completed: array [Direction] of array [Bucket] of Sequence;

function successor(s: Sequence): Sequence;
begin
  return (s + 1) % SEQUENCES;
end;

procedure push(var q: Queue; d: Direction; b: Bucket; s: Sequence);
begin
  assert q.count < LINK_DEPTH "link overflow";
  q.item[q.count].direction := d;
  q.item[q.count].bucket := b;
  q.item[q.count].sequence := s;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for i := 0 to LINK_DEPTH - 2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function broadcast_pending(c: Channel; d: Direction; b: Bucket): boolean;
begin
  for i := 0 to LINK_DEPTH - 1 do
    if i < broadcast[c].count then
      if broadcast[c].item[i].direction = d & broadcast[c].item[i].bucket = b then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  -- the table resets to the value before the first sequence, 0
  for d: Direction do
    for b: Bucket do
      next_sequence[d][b] := 0;
      outstanding[d][b] := 0;
      top_retired[d][b] := SEQUENCES - 1;
      completed[d][b] := SEQUENCES - 1;
      for s: Sequence do
        request[d][b][s].place := FREE;
        undefine request[d][b][s].channel;
        undefine request[d][b][s].behind;
        undefine request[d][b][s].column;
      end;
      for c: Channel do
        retired[c][d][b] := SEQUENCES - 1;
      end;
    end;
  end;
  in_flight := 0;
  for c: Channel do
    report[c].count := 0;
    undefine report[c].item;
    broadcast[c].count := 0;
    undefine broadcast[c].item;
  end;
end;

-- Acceptance and dispatch
ruleset d: Direction; b: Bucket; c: Channel do
  rule "accept"
    outstanding[d][b] < MAX_OUTSTANDING & in_flight < IN_FLIGHT
  ==>
  var s: Sequence;
  begin
    s := next_sequence[d][b];
    if request[d][b][s].place != FREE then
      error "sequence number still in use";
    end;
    request[d][b][s].place := DISPATCHED;
    request[d][b][s].channel := c;
    request[d][b][s].behind := broadcast[c].count;
    next_sequence[d][b] := successor(s);
    outstanding[d][b] := outstanding[d][b] + 1;
    in_flight := in_flight + 1;
  end;
end;

-- Requests reach their channel in any order
ruleset d: Direction; b: Bucket; s: Sequence do
  rule "channel takes request"
    request[d][b][s].place = DISPATCHED
    & (!BROADCAST_FIRST | request[d][b][s].behind = 0)
  ==>
  begin
    request[d][b][s].place := HELD;
    undefine request[d][b][s].behind;
    request[d][b][s].column := 0;
  end;
end;

-- Column issue
ruleset d: Direction; b: Bucket; s: Sequence do
  rule "column command"
    request[d][b][s].place = HELD
    & s = successor(retired[request[d][b][s].channel][d][b])
    & (request[d][b][s].column < COLUMNS - 1
       | report[request[d][b][s].channel].count < LINK_DEPTH)
  ==>
  var c: Channel;
  begin
    c := request[d][b][s].channel;
    if completed[d][b] != (s + SEQUENCES - 1) % SEQUENCES then
      error "column command ahead of an older request of its bucket";
    end;
    if request[d][b][s].column = COLUMNS - 1 then
      completed[d][b] := s;
      request[d][b][s].place := REPORTED;
      undefine request[d][b][s].column;
      push(report[c], d, b, s);
    else
      request[d][b][s].column := request[d][b][s].column + 1;
    end;
  end;
end;

-- Last-column report into the top and broadcast to every channel. The top
-- holds a report while a broadcast link is full, which bounds the latency.
ruleset c: Channel do
  rule "top takes report"
    report[c].count > 0
    & forall target: Channel do broadcast[target].count < LINK_DEPTH end
  ==>
  var d: Direction;
      b: Bucket;
      s: Sequence;
  begin
    d := report[c].item[0].direction;
    b := report[c].item[0].bucket;
    s := report[c].item[0].sequence;
    pop(report[c]);
    if outstanding[d][b] = 0 | s != successor(top_retired[d][b]) then
      error "report that the top does not expect";
    end;
    if request[d][b][s].place != REPORTED | request[d][b][s].channel != c then
      error "report from a channel that does not hold the request";
    end;
    outstanding[d][b] := outstanding[d][b] - 1;
    in_flight := in_flight - 1;
    top_retired[d][b] := s;
    request[d][b][s].place := FREE;
    undefine request[d][b][s].channel;
    for target: Channel do
      push(broadcast[target], d, b, s);
    end;
  end;
end;

-- Retirement broadcast into each channel's table
ruleset c: Channel do
  rule "channel takes broadcast"
    broadcast[c].count > 0
  ==>
  var d: Direction;
      b: Bucket;
      s: Sequence;
  begin
    d := broadcast[c].item[0].direction;
    b := broadcast[c].item[0].bucket;
    s := broadcast[c].item[0].sequence;
    pop(broadcast[c]);
    for rd: Direction do
      for rb: Bucket do
        for rs: Sequence do
          if request[rd][rb][rs].place = DISPATCHED & request[rd][rb][rs].channel = c then
            if request[rd][rb][rs].behind > 0 then
              request[rd][rb][rs].behind := request[rd][rb][rs].behind - 1;
            end;
          end;
        end;
      end;
    end;
    if s != successor(retired[c][d][b]) then
      error "broadcast that the channel does not expect";
    end;
    retired[c][d][b] := s;
  end;
end;

-- Properties

invariant "tables agree with the top once the broadcast has drained"
  forall c: Channel do forall d: Direction do forall b: Bucket do
    broadcast_pending(c, d, b) | retired[c][d][b] = top_retired[d][b]
  end end end;

invariant "at most one eligible request per bucket"
  forall d: Direction do forall b: Bucket do forall s: Sequence do forall t: Sequence do
    s = t
    | request[d][b][s].place != HELD
    | request[d][b][t].place != HELD
    | s != successor(retired[request[d][b][s].channel][d][b])
    | t != successor(retired[request[d][b][t].channel][d][b])
  end end end end;

invariant "outstanding count matches the requests held"
  forall d: Direction do forall b: Bucket do
    outstanding[d][b] = (next_sequence[d][b] + SEQUENCES - successor(top_retired[d][b])) % SEQUENCES
  end end;

ruleset d: Direction; b: Bucket; s: Sequence do
  liveness "every request retires"
    request[d][b][s].place = FREE;
end;
