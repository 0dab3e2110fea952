Same-ID ordering models
=======================

Same-ID ordering rests on a small protocol between the top and the channels.
The ordering unit gives every read and write a bucket and a sequence number,
each channel issues a request only when its retired-sequence table shows that
the request's predecessor has issued its last column command, and the top
broadcasts every last-column report back to all channels. We check this
protocol with two Murphi models, which are in ``model/`` and are checked with
rumur. The message model was written before the RTL. The pipeline model
follows the channel RTL rule for rule at a smaller size, including the places
where the channel departs from the plan to avoid deadlock and thrashing.
``make model`` runs them, and ``make -C model variants`` runs one copy of a
model for each rule that it contains, with that rule turned off. The
generated C, the binaries and the logs go to ``build/model/``.

Both models shrink the design to the smallest size at which requests still
collide. Sequence numbers wrap at 4 in the first model and 3 in the second,
with at most one request fewer outstanding per bucket, as 63 is to the 6-bit
field. A line takes two column commands instead of four, which is enough for
another request to fall between them. After every cycle the pipeline model
turns each direction's sequence numbers so that its last completed request
reads 2, and it treats its two rows as interchangeable (a scalarset). Neither
the absolute sequence numbers nor the names of the rows change what happens,
so no behaviour is lost, and in a trial this cut the states by a factor of
about 18.

Message model
-------------

``model/ordering_messages.m`` holds the top and two channels. The top keeps
the next sequence number, the outstanding count and the last retired sequence
of each bucket. A request is dispatched to either channel and reaches it after
any delay, in any order relative to other requests. A channel issues a column
command of any request that its own table shows eligible, and after the last
one it sends a report to the top on an ordered link. The top takes the report,
frees the bucket slot and sends the retirement on an ordered broadcast link to
each channel, whose table then advances. Every receiver checks what arrives.
A report for a request that is not the oldest outstanding one of its bucket,
or a broadcast that is not the successor of the table's value, is an error.

The model holds one read bucket and one write bucket, at most three requests
in flight over both, and at most two messages on each link. Nothing in this
model distinguishes two buckets of one direction from one bucket of each, so
these two buckets also stand for two IDs of one direction. With two
buckets per direction the model did not finish in time. A run with four
requests in flight was stopped after 10 minutes and 28 million states, and one
with three after 4 minutes and 10 million states, neither with an error.
The model leaves out the channel's internal stages, the window and the banks,
which the pipeline model covers, and credits.

It checks the following:

- every column command of a request comes after the last column command of
  the older requests of its bucket, in whichever channel they issued
- at most one request of a bucket is eligible at any time
- a channel's table equals the top's last retired sequence whenever no
  broadcast for that bucket is still on its way, so no broadcast is lost or
  duplicated
- the top's outstanding count equals the sequences that it has handed out and
  not yet retired
- no state is without a move (deadlock), and from every state each request can
  still retire (a rumur liveness property, which in a finite model means that
  every fair schedule retires it)

The model passed (161,024 states, 539,008 rules fired, 5 s on 4 threads).

Wrap of a sequence number
~~~~~~~~~~~~~~~~~~~~~~~~~

The first version let a request overtake, on its way to a channel, a broadcast
that the top had sent to that channel before the request was accepted. The
checker then found this trace. Three writes of one bucket (0, 1 and 2) go to
channels 1, 0 and 1. Write 0 retires in channel 1 and write 1 in channel 0,
and their broadcasts have not yet reached channel 1, whose table still reads
3, its reset value. Write 3 goes to channel 0, and the next write wraps to
sequence 0 and goes to channel 1, which finds it eligible against the stale
table and issues it ahead of writes 2 and 3.

We therefore require that a retirement broadcast reaches every channel's table
no later than any request that the top accepts after counting that
retirement. The channel relies on it as a rule of its ports, which the
interface specification states. The paths from the ordering unit to ``req_*``
and to ``ord_*`` have equal latency, so a request accepted in the cycle of a
retirement never arrives ahead of its broadcast. A change that lengthens the
broadcast path or shortens the request path must keep the rule. The model
holds it as ``BROADCAST_FIRST``, and turning it off gives a trace of this kind
(10,062 states in the run recorded here, a count that differs from run to
run on 4 threads).

Pipeline model
--------------

``model/ordering_pipeline.m`` holds one channel cycle by cycle, with one rule
firing per cycle, and every register and table of the request path:

- the dispatch register and the partition input register
- read and write backlogs of two entries each, which are FIFOs, and the top's
  two credits for each
- one insertion port, which the request in the input register takes first by
  the bypass, and a two-stage pop pipeline (register-file output and pop
  register) shared by both backlogs, in which a pop reserves its entry when
  its read starts and waits while a bypass has the port
- one pop start per cycle, with the other direction first until it holds its
  entries, and a bypass only when its backlog is empty, no pop of its kind is
  in flight and the window has room
- a window of three entries with a priority matrix, one entry held for reads
  and one for writes, and insertion into the lowest free entry
- the retired-sequence table, the eligible bit of every entry, and the
  broadcast with one slot for this channel and one for another, including a
  broadcast in an entry's insertion cycle
- one bank with two rows, registered row and column grants that take effect
  in the next cycle, and both pickers masked while either grant register is
  full
- an age count in each entry, timed-out entries, the bank's blocking for
  each direction, its line budget with the direction that owns it, the rows
  held open, the ACT rule, the registered preference for the current
  direction and the hold of a row after a column command
- the row picker's flags of started lines and timed-out hits, which take the
  mode of the cycle before, and the register of that mode, with which the row
  picker takes no row command in the first cycle of a new mode
- read and write modes with every condition of the specification, the
  registered oldest eligible entry of the batch and its served mark, the wait
  for started lines and the stall condition
- one refresh, which holds the grants from the next cycle, issues PREab in the
  first cycle without a registered grant and holds them for three more cycles

The surroundings choose one event per cycle: nothing, a read or a write to
either row, a sequence number handed to a request in another channel, the
retirement of the oldest such request once its predecessor has retired, or
the refresh. The other channel's requests therefore make sequence gaps and
arrive out of step, exactly as another channel would make them.

The model runs three times, which the Makefile derives from the one file. The
base run bounds the progress of the reads and the write run that of the
writes, so that each run needs only one counter. The intake run adds requests
of another bucket, at most one in the channel at a time, and leaves out the
refresh and the progress bound to fit in time. Such a request takes window and
backlog entries and competes in both pickers, but follows no sequence. It is
what fills the window far enough for a pop to wait behind a bypass, which the
other two runs never reach.

The thresholds are scaled down with their order kept.

.. list-table::
   :header-rows: 1

   * - quantity
     - channel at the default settings
     - model
   * - window entries, held for each direction
     - 64, 8
     - 3, 1
   * - backlog entries and credits of each direction
     - 128
     - 2
   * - entries of the other direction that its pops fill first
     - 16
     - 1
   * - column commands per line
     - 4
     - 2
   * - sequence numbers, outstanding per bucket
     - 64, 63
     - 3, 2
   * - starvation, write and read age
     - 512, 1,024 and 1,024 cycles
     - 2 cycles each
   * - read and write batch
     - 768 and 256 commands
     - 2 commands each
   * - write high and low watermark
     - 64 and 4
     - 2 and 0
   * - row held after a column command
     - 8 cycles
     - 2 cycles
   * - wait for started lines
     - 64 cycles
     - 4 cycles
   * - stall condition
     - 128 cycles
     - 6 cycles
   * - line budget of a blocked bank, in finished lines
     - 16
     - 1
   * - refresh hold, from the expiry to the release
     - 257 cycles or more
     - 5 cycles or more

Four cycles is the shortest wait in which a started line with one command left
always finishes, so that, as in the channel, only a refresh makes the wait run
out. The stall condition is longer than that wait and than reopening a row, as
it is in the channel. The row is held after a column command for exactly the
cycles until the next line of the bucket can be eligible, which in the model's
shorter ordering loop is 2. With all three ages equal, which is a legal
setting but not the default, an entry reaches its write or read age in the
cycle in which it times out.

One line is the smallest budget that keeps the rule of a blocked bank. The ACT
of a blocked bank goes to a timed-out entry of the current direction and
gives the budget to that direction. When the bank stays blocked after it,
because another timed-out entry needs the other row, the entry holds the row
only as a timed-out hit until its line starts. With a budget of 0 it would
lose the row at once, and the bank would be opened and closed for the two
entries without end. With 1 it finishes its line. Because the count runs on
across turns, a line of one direction can use up the budget of the other,
and the intake run then decides differently with a budget of 2 (see
Findings).

It checks the following:

- a window entry is written only while free, and the window has a free entry
  whenever the reservations promise one
- requests of a direction enter the window in the order they arrived
- every column command of a request comes after the last column command of
  the older requests of its bucket
- the eligible bit of every entry equals the comparison with the table
- every broadcast is the successor of the table's value
- no backlog overflows, and credits always cover the requests outside the
  window
- no ACT goes to an open bank, no PRE and column command go to one bank in
  one cycle, and no entry is granted beside a PREab
- no PRE closes the row of a line of the current direction that has issued
  some but not all of its column commands. A started line of the other
  direction may lose its row, as the interface specification allows.
- in the base and write runs, the next request of a bucket, once this channel
  holds it, retires within 49 cycles, whatever the surroundings do (a
  bounded-progress check, since every cycle has a move and rumur's deadlock
  check does not apply)

The bound of 49 cycles is a figure of the model at its tiny thresholds, not a
latency of the design. It is the longest wait that the model can produce,
since both runs pass at 49 and fail at 48. At 48 the base run prints the
longest wait, a read R of row 0, as follows.

#. R enters a read batch that has already served its oldest entry. The ACT of
   that cycle goes to an ineligible write W of row 1, because R is still in
   the input register, so the bank is precharged and opened again for R.
#. W's predecessor retires in another channel and W has reached its age, so
   because the batch's mark is already set, the mode turns to write before R
   issues. W has timed out and blocks the bank. The first cycle of write mode
   takes no row command, and then row 0 is closed and row 1 opened for W.
#. W's two column commands fill the write batch, so the mode turns back.
   After the first cycle of read mode, row 0 is opened again and R issues its
   first column command. The next write W' of row 1 enters the window, and a
   refresh closes the row.
#. The wait for started lines runs out during the refresh, and the mode turns
   to write for W', which has reached its age. The ACT granted just before
   the turn opens row 0 again, but W' has timed out and blocks the bank, and
   R's line is of the other direction, so it does not hold the row. After the
   first cycle of write mode row 0 is closed, row 1 opened, and W' issues.
#. The mode turns back, and after the first cycle of read mode row 0 is
   opened a fourth time. R issues its last column command 49 cycles after the
   channel took it.

Step 2 is the case that the specification notes under the batches: the mark
is met once per batch, so a request that becomes the batch's oldest later does
not hold the batch open. Step 4 is the rule for started lines of the other
direction. Both cost turnarounds and row commands but no progress. Each of the
four turns also costs the cycle in which the new mode takes no row command.
Without that rule the row picker's flag of R's started line still holds its
row in the first cycle of write mode at step 4, so three cycles are saved and
the longest wait is 46 cycles (see Findings). At step 2 R has timed out, but
the ACT that opened its row was granted in read mode while W blocked the
bank, so the budget belongs to the reads and R's flag of a timed-out hit does
not hold the row in write mode.

The progress check is local to the channel, which is enough for the whole
block. Because every channel receives its requests in acceptance order, the
oldest unretired request of each direction is eligible and every request ahead
of it in its channel has issued, so it finds an entry and, by this check,
issues within the bound.

Rules we had to settle
~~~~~~~~~~~~~~~~~~~~~~

The plan leaves some rules open, and the channel settles them as follows. The
models follow the same readings.

.. list-table::
   :header-rows: 1

   * - rule
     - reading in the channel and the models
   * - retired-sequence table at reset
     - every bucket reads 63 (2 in the pipeline model), so sequence 0 is
       eligible
   * - age of an entry
     - counts from window insertion and saturates
   * - timed-out entry
     - an eligible demand entry past the starvation age. It acts only on the
       pickers and only while the channel is in its direction.
   * - blocked bank
     - a timed-out entry of the current direction needs it and has no row hit
       there
   * - PRE
     - the bank is open, no hit or recent column command holds its row, and
       some entry needs another row of it
   * - hit blocking
     - in a blocked bank the hits of started lines and of timed-out entries
       of the current direction are exempt, the latter only while the
       current direction has line budget left, and all others are blocked. A
       started line of the other direction cannot issue before the mode
       turns, so its exemption, which the channel's column picker has too,
       counts only for the stall condition.
   * - row held open
     - in a bank that is not blocked, by an eligible hit or a started line of
       the current direction or a recent column command. In a blocked bank,
       by a started line of the current direction, or by a timed-out hit of
       the current direction while that direction has line budget left. A
       started line of the other direction does not hold its row, and its
       remaining column commands follow in a later batch of its direction
       once its row is open again.
   * - line budget of a blocked bank
     - a count of finished lines and the directions that own the budget,
       kept per bank. In every cycle in which no timed-out entry of either
       direction needs the bank for another row, the count restarts and both
       directions own the budget. Otherwise each ACT to the bank restarts the
       count and gives the budget to the direction of the mode in which the
       ACT was granted (the mode of the cycle before the registered grant),
       and each last column command to the bank, of either direction,
       advances the count up to the budget. A timed-out hit has budget left
       while the count is below the budget and the current direction owns
       it. The count therefore runs on across turns while the bank stays
       blocked for one direction, and an ACT granted in a batch of the other
       direction leaves the blocked direction's timed-out hits without
       budget.
   * - first cycle of a new mode
     - no row command, because the row picker's flags of started lines and
       timed-out hits still describe the old direction. The column picker
       reads no such flag and is not held.
   * - ACT
     - in a blocked bank the oldest timed-out entry of the current direction
       there, else the oldest entry of the current direction when one waits
       for the bank, else the oldest entry, eligible or not. While another
       bank is blocked the channel gives ACTs only to eligible demand entries
       of the current direction, which the one-bank pipeline model cannot
       reach
   * - row slot
     - the current direction first while one of its entries wanted a row
       command in the previous cycle
   * - mode change on age
     - the age of the other direction ends a batch once the batch has served
       its oldest eligible entry
   * - batch limits
     - the write batch on its own, the read batch only with the write high
       watermark reached
   * - queued writes
     - window entries and reserved entries of writes, plus the write backlog
   * - insertion
     - one entry per cycle, the bypass first, while a pop waits in its
       register

Findings
~~~~~~~~

Each rule is a constant in the model, and each variant turns one off. A
variant of the base run that finds nothing with the reads watched runs again
with the writes watched. The rules that matter only beside a second eligible
entry of one direction run on the intake run as well. The table lists what
each variant found, with the states explored, which for a counterexample
differ from run to run on 4 threads, and the time of each run.

.. list-table::
   :header-rows: 1

   * - rule turned off
     - run
     - result
     - states
     - time
   * - ``BROADCAST_AT_INSERT``
     - base
     - eligible bit differs from the table
     - 243
     - 0 s
   * - ``NO_ROW_AT_TURN``
     - intake
     - PRE and a column command to one bank in one cycle
     - 441,528
     - 4 s
   * - ``STARTED_LINE_EXEMPT``
     - intake
     - PRE in the middle of a line
     - 6,521,787
     - 88 s
   * - ``SERVED_GUARD``
     - base
     - the mode turns every two cycles and nothing issues
     - 9,085,057
     - 94 s
   * - ``ACT_FOR_DIRECTION``
     - base
     - progress bound of 49 broken, passes with a bound of 100
     - 9,812,260
     - 105 s
   * - ``NO_ROW_AT_TURN``
     - base and write
     - no counterexample, longest wait 46 cycles
     - 9,399,759 and 9,495,483
     - 99 and 102 s
   * - ``STARTED_CURRENT_ONLY``
     - base and write
     - no counterexample
     - 10,699,088 and 10,711,323
     - 130 and 114 s
   * - ``BLOCKED_LINE_BUDGET``
     - base and write
     - no counterexample
     - 10,175,678 and 10,169,812
     - 104 and 108 s
   * - ``BLOCKED_LINE_BUDGET``
     - intake
     - no counterexample
     - 9,216,613
     - 130 s
   * - ``STALL_ESCAPE``
     - base and write
     - no counterexample
     - 10,439,560 and 10,450,602
     - 114 and 111 s
   * - ``STARTED_LINE_EXEMPT``
     - base and write
     - no counterexample
     - 10,423,562 and 10,435,813
     - 117 and 114 s
   * - ``TIMED_OUT_ACT``
     - base and write
     - no counterexample
     - 10,440,398 and 10,451,445
     - 109 and 114 s
   * - ``TIMED_OUT_ACT``
     - intake
     - no counterexample
     - 9,822,725
     - 143 s
   * - ``TIMED_OUT_EXEMPT``
     - base and write
     - no counterexample
     - 10,436,548 and 10,447,301
     - 112 and 108 s
   * - ``TIMED_OUT_EXEMPT``
     - intake
     - no counterexample
     - 9,766,189
     - 133 s
   * - ``POP_PRIORITY``
     - base and write
     - no counterexample
     - 10,440,398 and 10,451,445
     - 111 and 108 s
   * - ``POP_BLOCKS_BYPASS``
     - intake
     - no counterexample
     - 9,936,177
     - 149 s
   * - ``CURRENT_FIRST``
     - base and write
     - no counterexample
     - 10,439,391 and 10,450,423
     - 113 and 113 s
   * - ``RECENT_ROW_HOLD``
     - base and write
     - no counterexample
     - 8,211,072 and 8,362,701
     - 88 and 93 s
   * - ``READ_BATCH_WITH_WATERMARK``
     - base and write
     - no counterexample
     - 10,373,239 and 10,267,761
     - 114 and 115 s
   * - ``DRAIN_BEFORE_TURN``
     - base and write
     - no counterexample
     - 10,703,702 and 10,694,374
     - 116 and 118 s
   * - ``TURN_TO_ELIGIBLE``
     - base and write
     - no counterexample
     - 7,843,117 and 7,843,117
     - 86 and 82 s

Without ``BROADCAST_AT_INSERT`` an entry inserted in the cycle that its
predecessor's broadcast arrives stays ineligible, which the plan already
forbids.

Without ``NO_ROW_AT_TURN`` the intake run finds a PRE and a WR to one bank in
one cycle. A read batch on row 1 ends while a write W of the bucket, which
needs row 0, and a write O of another bucket, which hits row 1, have both
timed out in the window. The batch's last read line finishes in the cycle
before W times out, so the count has not advanced, and row 1 was opened while
the bank was blocked for neither direction, so the writes own the budget. In
the first cycle of write mode W blocks the bank.
The column picker reads each entry's own flags, so O is exempt as a timed-out
hit of the current direction and gets its WR. The row picker's flags of
timed-out hits still describe the reads, so nothing holds row 1 there, and W
gets its PRE in the same cycle. The same lag could let a PRE close a started
line of the new direction. The base and write runs cannot reach the case,
because it needs two eligible entries of one direction. They pass, and without
the rule their longest wait is 46 cycles (both runs pass at 46 and fail at
45), against 49 with it.

Without ``SERVED_GUARD`` the ages end a batch before its oldest entry has
issued. A read R0 of row 1 and a write W0 of row 0, both past their ages,
share the bank. In write mode the bank is opened for W0, and the read's age
turns the mode at once. In read mode R0 has timed out and blocks the bank, so
row 0 is closed, and the write's age turns the mode back before row 1 opens.
The mode changes every two cycles, the bank alternates between ACT and PRE,
and neither request issues. A run with a bound of 100 fails in the same loop
(11,847,040 states). This is the overload case that the served mark exists for.

Without ``ACT_FOR_DIRECTION`` a bank that the current direction needs can be
opened for an older entry of the other direction, which the current direction
then closes again. In the model this only lengthens the wait. The variant
breaks the bound of 49 and passes a bound of 100 with the reads watched
(10,898,933 states).

Without ``STARTED_CURRENT_ONLY`` a started line holds its row in both
directions. The runs pass. The rule is needed where a batch keeps issuing in
other banks and therefore never turns, which a model with one bank cannot
reach (see Results). In the model the stall condition gives the channel back
instead, as the paragraph on ``STALL_ESCAPE`` below shows.

Without ``BLOCKED_LINE_BUDGET`` a timed-out hit of the current direction
holds a blocked bank's row however many lines the bank has finished. No run
finds a counterexample. The runs reach fewer states, in part because they
keep no count and no owner, but the budget also changes decisions, in two
ways.

- In the intake run a read batch on row 1 finishes a read line while a write
  W of the bucket, which needs row 0, has timed out and blocks the bank for
  writes. The line advances the count, so in the following write batch a
  timed-out write O of another bucket that hits row 1 has no budget left. O
  gets no WR, and row 1 is precharged for W.
- In all three runs an ACT granted in a batch while the bank is blocked for
  the other direction gives the budget to the batch's own direction. In the
  first cycle of the next mode the row picker's flag of a timed-out hit of
  the old direction then no longer holds the row, because the budget is
  tested for the current mode. No row command is granted in that cycle, so
  only the registered flag that gives the current direction the row slot
  changes.

A check added for the purpose keeps beside the budget a count without an
owner that restarts at each ACT and in every cycle in which the bank is not
blocked for the current direction, and stops where the two would let the
pickers decide differently. The base and write runs stop on the second case.
With the first cycle of a new mode left out of the row picker's comparison,
they find no other difference (10,446,952 and 10,456,713 states). The intake
run still stops on the first case, in the column picker, with the first cycle
of a new mode left out of both comparisons. So the model tells the two rules
apart, and it passes with both. With a budget of 2 the intake run
reaches 11,208,750 states against 9,936,177 with 1, and the same kind of
check finds the first case there too, where the read line has used the only
line of the budget. The chain that the rule bounds (design review finding
T3) needs the PRE timing, which the model does not have (see Results).

Without ``STALL_ESCAPE`` the runs pass with slightly fewer states, so the
stall condition acts in the model but is not needed for the bound. Under
``STARTED_CURRENT_ONLY`` a started line of the other direction holds no row,
so the new batch can always close the bank for its own row. With
``STARTED_CURRENT_ONLY`` turned off as well, the base run finds a channel that
stops for good (5,667,381 states). A refresh holds a read R0 after its first
column command while the batch is due to turn, the wait for started lines runs
out, and the mode turns to write with R0's line open. The bank's ACT, decided
in the last cycle of read mode, goes to R0's row. A write W0 of the other row
has timed out and blocks the bank in write mode, but R0's started line holds
the row. No write can issue, and no condition ends the write batch, because
W0 is eligible and has not issued and the batch has issued no command. From
then on every cycle repeats. With the stall condition the batch gives way
after 128 cycles (6 in the model) to R0's ready hit, R0 finishes, and W0 gets
its row.

Without ``STARTED_LINE_EXEMPT`` the intake run finds a PRE in the middle of a
line of the current direction. A write O of another bucket issues the first
column command of its line on row 1. An older write of the bucket takes the
next column commands, and the wait for started lines runs out, so the mode
turns to read with O's line open. In the read batch a write W of the bucket,
which needs row 0, times out and blocks the bank for writes, and a read line
on row 1 finishes and uses up the budget. In the next write batch O has timed
out too, but it has no budget left, so only the rule for started lines holds
row 1. Without it W gets its PRE while O's line is half done. At the model's
starvation age of 2 cycles a started line has always timed out by the time it
can issue its second column command, so in the model the rule matters only
where the line has no budget left as a timed-out hit. The base and write runs
pass and reach fewer states than with the rule. There the rule acts only in
the first cycle of a new mode, where an ACT granted in the old batch has given
the old direction the budget, and the row picker's flag of a started line of
the old direction is then its only hold on the row. A check added to the base
run for the purpose finds the rule acting in no other cycle (10,440,398
states). In the channel the rule keeps the four column commands of a line of
the current direction on one open row, and the directed test below covers it.

Three more variants reach exactly the states of the runs they come from,
``TIMED_OUT_ACT`` on the base and write runs. That rule acts only when a bank
holds two entries of the current direction that both matter, an ineligible
older one and a timed-out one, or two timed-out ones. With one bucket per
direction the older of two entries of a direction is always the earlier
request of the bucket, so only it can be eligible, and the case needs a second
bucket of that direction, which the base run does not have. On the intake run,
which has one, the rule changes decisions but breaks no check, and that run
checks no progress. The starvation rule is therefore covered by the directed
test of design review finding R3. ``POP_PRIORITY`` acts only when both
backlogs can pop in one cycle, which needs more requests than the base run
holds. ``POP_BLOCKS_BYPASS`` acts only when a bypass finds room while a pop of
its own kind is in flight. The intake run reaches a pop that waits behind a
bypass of the other kind (a check added for the purpose found one within
313,534 states), but under the current rules never a bypass that would overtake
a pop of its own kind. With an earlier form of the batch and row rules the
intake run did reach it. Read R0 of the bucket waited in the read backlog
while the window held a write, a request of another bucket and the reservation
of a write pop. The write left, R0's pop started, and the next read R1 of the
bucket reached the input register. The other request left two cycles after the
write, so the window had room for R1 while R0 was still in the pop pipeline.
R1 bypassed, took the insertion port ahead of R0 and entered the window first.
This is design review finding R6 in the form that the single insertion port
gives it, because with the bypass first such a bypass always wins, and its
directed test covers it.

``TIMED_OUT_EXEMPT`` changes the base run only in the first cycle of a new
mode, and it changes decisions on the intake run but breaks no check there. A
check added to the base run for the purpose finds no timed-out hit of the
current direction in a blocked bank (10,440,398 states), because that too
needs a second eligible entry of one direction. In the first cycle of a new
mode the row picker's flags still describe the old direction, and a timed-out
hit of the old direction then holds the row in the row picker while the new
direction owns the budget. No row command is granted in
that cycle, but the registered flag that gives the current direction the row
slot in the next cycle changes with it, as it does in the channel.

The remaining variants show no counterexample. Their rules save bandwidth or
turnarounds in the channel, and the model checks order and bounded progress,
not bandwidth, so it does not show them needed.

Cross-channel case
------------------

Reads R0 and R1 share a bucket, as do writes W0 and W1. R0 and W1 need
different rows of one bank in channel 0, and W0 and R1 do the same in channel
1. R0 and W0 wait in their backlogs while W1 and R1 bypass into the windows,
so W1 and R1 are older in their windows. Under the plan's first row rule the
ACT goes to the oldest entry of a precharged bank, which is the ineligible W1
in channel 0 and R1 in channel 1. Once R0 and W0 are in their windows, the
bank is precharged because they need another row and no eligible hit keeps it
open, and the ACT again goes to W1 and R1, so neither channel progresses.

No model holds two channels with banks. The case is covered by the pipeline
model's progress check, which holds for each channel whatever the other
channels do. Channel 0 alone is a state of that model, with W0 handed to
another channel that never retires it, W1 older than R0 in the window and R0
the next read of its bucket. With the channel's rules the model passes. In
read mode the bank's ACT goes to a read, because a read waits for the bank, so
R0 gets its row ahead of the older W1 and issues. R1 and then W1 follow once
the broadcasts of R0 and W0 arrive.

Directed tests
--------------

Each counterexample becomes a directed test of the testbench, run on the full
design with its checkers for same-bucket order, FIFO order into the window and
device timing.

.. list-table::
   :header-rows: 1

   * - source
     - directed test
   * - wrap of a sequence number
     - fill one bucket with 63 reads to channel 1, retire the oldest, and send
       the request that wraps the sequence number to channel 0 in the next
       cycle. It must issue after the other 62.
   * - ``POP_BLOCKS_BYPASS``
     - the window full of other buckets' requests and one read in the
       backlog, an entry freeing so that its pop starts, and a read of the
       same ID reaching the input register while a second entry frees during
       the pop (the R6 case). The reads must enter the window in order.
   * - ``STARTED_LINE_EXEMPT``
     - a line that has issued beats 0 and 1 when another entry of its bank,
       on another row, passes the starvation age. No PRE may reach the bank
       before beat 3.
   * - ``BROADCAST_AT_INSERT``
     - a request inserted by the bypass in the cycle that its predecessor's
       broadcast arrives. It must issue without a further broadcast.
   * - ``ACT_FOR_DIRECTION``
     - an eligible read and an eligible write of one bank on different rows,
       both past their ages. Both must complete, and the bank may not be
       activated for one direction while the channel serves the other.
   * - ``SERVED_GUARD``
     - a read and a write of one bank on different rows, both past their
       ages, with other traffic in both directions. Each batch must issue a
       column command of its oldest entry before it ends by age.
   * - ``STALL_ESCAPE``
     - a read line that a refresh holds after its first beat while its batch
       is due to turn to write, with a timed-out write of the other row in the
       bank. Both must complete.
   * - longest wait
     - a read that enters a read batch after its oldest entry has issued,
       with an aged write of another row in its bank and a refresh after its
       first beat. It must complete.
   * - same-direction starvation
     - two reads of different IDs in one bank on different rows, the older
       one ineligible. The younger must complete within the starvation age.
   * - cross-channel case
     - the four requests above in channels 0 and 1, with W0 and R0 held in
       their backlogs by full windows. All four must complete.

The model does not produce the case of the ``POP_BLOCKS_BYPASS`` test, and
produces that of the ``STALL_ESCAPE`` test only with ``STARTED_CURRENT_ONLY``
turned off as well, so these two tests stand on their own. So do the tests of
design review findings R3, T2 and T3, whose cases the model cannot reach (see
Results). Two counterexamples have no directed test yet. In that of
``NO_ROW_AT_TURN`` a timed-out hit gets its column command in the first cycle
of a new mode while a timed-out entry of the same direction gets a PRE for
another row of the bank. In that of ``STARTED_LINE_EXEMPT`` a started write
line stays open through a read batch, in which a read line uses up the budget
of the bank that a timed-out write blocks, and the row must stay open until
the started line has finished in the next write batch.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``ordering_messages``
     - 161,024
     - 539,008
     - 4 s
     - pass
   * - ``ordering_pipeline``, base run (reads watched)
     - 10,440,398
     - 21,052,351
     - 107 s
     - pass
   * - ``ordering_pipeline``, write run
     - 10,451,445
     - 21,126,263
     - 114 s
     - pass
   * - ``ordering_pipeline``, intake run
     - 9,936,177
     - 26,850,466
     - 141 s
     - pass

All ran on 4 threads, compiled with ``-O2 -mcx16``, on a machine that other
work shared, so the times vary by up to 40% between runs, and the intake run
has the least margin to the limit of 300 s. The variants in the findings
table ran in the same way (``make -C model variants``). The runs at other
progress bounds, the run with two rules turned off, the run with a budget of
2 and the runs with a check added for the purpose were made by hand with the
same options.

The pipeline model has one bank, so it cannot reach a batch that keeps
issuing in other banks and therefore never turns. That is the case that
``STARTED_CURRENT_ONLY`` exists for, because without it a started line of the
other direction can hold a blocked bank's row for good there (design review
finding T2). Nor can the model represent the chain of finding T3, same-ID
lines to the open row of a blocked bank while a timed-out entry of another
bucket waits for another row. The base and write runs hold no second bucket
of a direction that could block the bank beside the chain. The intake run
holds a request of another bucket but checks no progress and has no refresh.
The model also has no PRE timing, so in a blocked bank the PRE follows the
last column command of a line as soon as the grant mask allows, two cycles
before the next line of the bucket can be eligible. A chain can therefore
never hold the row in the model, with or without ``BLOCKED_LINE_BUDGET``,
while in the channel the PRE waits tWR + 1 cycles (21) after a WR and the next
line is eligible after 7. The directed tests of both findings cover these
cases.

The ages of the model are shorter than its stall condition (2 cycles against
6), while in the channel the starvation age is the longer one (512 cycles
against 128). In the model an entry of a new batch that needs another row of
the bank therefore times out and blocks the bank long before the stall
condition could give the channel back, which is the reverse of the order in
the channel. The model also reaches the drain limit only after the ages (4
cycles against 2), so a line of the other direction that stays open across a
turn always meets an entry of the new batch that has timed out.

No model covers prefetch, bank groups, more than one bank, the device timing
beyond the lag of the grants (including the closed cycle after a column grant
for tCCD_S, tWTR_S and tRTW, and the PRE timing tWR, tRTP and tRAS), burst
refresh, precharge-all, a disabled scheduler, more than one refresh in a run,
or write and read ages that differ from the starvation age. Neither model
holds two channels with banks, a second bucket of one direction that follows
its own sequence, the top's per-channel queue or the credit return register,
and the pipeline model fires at most one event of the surroundings per cycle.
The intake run leaves out the refresh and the progress bound, so progress with
requests of other buckets in the window is not checked.
