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

The model passed (161,024 states, 539,008 rules fired, 4 s on 4 threads).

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
(8,300 to 9,900 states in the runs recorded here, because the count at the first error
differs from run to run on 4 threads).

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
- an age count in each entry, timed-out entries, blocked banks, the rows held
  open, the ACT rule, the registered preference for the current direction and
  the hold of a row after a column command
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
  one cycle, no PRE closes the row of a line that has issued some but not all
  of its column commands, and no entry is granted beside a PREab
- in the base and write runs, the next request of a bucket, once this channel
  holds it, retires within 41 cycles, whatever the surroundings do (a
  bounded-progress check, since every cycle has a move and rumur's deadlock
  check does not apply)

The bound of 41 cycles is a figure of the model at its tiny thresholds, not a
latency of the design. It is the longest wait that the model can produce,
since both runs pass at 41 and fail at 40. At 40 the base run prints the
longest wait, a read R of row 0, as follows.

#. R enters a read batch that has already served its oldest entry. The ACT of
   that cycle goes to an ineligible write of row 1, because R is not yet in
   the window, so the bank is precharged and opened again for R.
#. A write of row 1 reaches its age, and because the batch's mark is already
   set, the mode turns to write before R issues. The write has timed out and
   blocks the bank, so row 0 is closed and row 1 opened for it.
#. The next write is not yet eligible, so the mode turns back, row 0 is opened
   again, R issues its first column command, and a refresh closes the row.
#. The wait for started lines runs out during the refresh, and the mode turns
   to write for a new write that has reached its age. Row 1 is opened and the
   write issues.
#. The mode turns back, row 0 is opened a third time, and R issues its last
   column command 41 cycles after the channel took it.

Step 2 is the case that the specification notes under the batches: the mark
is met once per batch, so a request that becomes the batch's oldest later does
not hold the batch open. It costs turnarounds and row commands but no
progress.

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
     - in a blocked bank only started lines and timed-out entries of the
       current direction take hits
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
with the writes watched. The table lists what each variant found, with the
states explored, which for a counterexample differ from run to run on 4
threads.

.. list-table::
   :header-rows: 1

   * - rule turned off
     - run
     - result
     - states
   * - ``STARTED_LINE_EXEMPT``
     - base
     - PRE in the middle of a line
     - 289,219
   * - ``BROADCAST_AT_INSERT``
     - base
     - eligible bit differs from the table
     - 305
   * - ``SERVED_GUARD``
     - base
     - the mode turns every two cycles and nothing issues
     - 9,106,968
   * - ``STALL_ESCAPE``
     - base
     - a started line of the other direction stops the channel
     - 2,848,538
   * - ``ACT_FOR_DIRECTION``
     - base
     - progress bound of 41 broken, passes with a bound of 100
     - 5,949,584
   * - ``TIMED_OUT_ACT``
     - base and write
     - no counterexample
     - 9,186,137 and 9,186,749
   * - ``TIMED_OUT_EXEMPT``
     - base and write
     - no counterexample
     - 9,186,137 and 9,186,749
   * - ``POP_PRIORITY``
     - base and write
     - no counterexample
     - 9,186,137 and 9,186,749
   * - ``POP_BLOCKS_BYPASS``
     - intake
     - no counterexample
     - 8,827,771
   * - ``CURRENT_FIRST``
     - base and write
     - no counterexample
     - 9,185,267 and 9,185,868
   * - ``RECENT_ROW_HOLD``
     - base and write
     - no counterexample
     - 7,688,320 and 7,783,381
   * - ``READ_BATCH_WITH_WATERMARK``
     - base and write
     - no counterexample
     - 9,095,348 and 9,002,665
   * - ``DRAIN_BEFORE_TURN``
     - base and write
     - no counterexample
     - 8,551,716 and 8,456,877
   * - ``TURN_TO_ELIGIBLE``
     - base and write
     - no counterexample
     - 6,919,476 and 6,919,476

Without ``STARTED_LINE_EXEMPT`` an entry that has issued the first column
command of its line loses its row when another entry times out, which breaks
the interface rule that the four column commands of a line issue on one open
row.

Without ``BROADCAST_AT_INSERT`` an entry inserted in the cycle that its
predecessor's broadcast arrives stays ineligible, which the plan already
forbids.

Without ``SERVED_GUARD`` the ages end a batch before its oldest entry has
issued. A read R0 of row 0 and a write W0 of row 1, both past their ages,
share the bank. In read mode the bank is opened for R0, and the write's age
turns the mode at once. In write mode W0 has timed out and blocks the bank, so
row 0 is closed, and the read's age turns the mode back before row 1 opens.
The mode changes every two cycles, the bank alternates between ACT and PRE,
and neither request issues. A run with a bound of 100 fails in the same loop.
This is the overload case that the served mark exists for.

Without ``STALL_ESCAPE`` the channel can stop for good. A refresh holds a read
R0 after its first column command while the batch is due to turn, the wait for
started lines runs out, and the mode turns to write with R0's line open. In
the same cycle the bank's ACT, still decided in read mode, goes to R0's row. A
write W0 of the other row has timed out and blocks the bank in write mode, but
R0's started line holds the row. No write can issue, and no condition ends the
write batch, because W0 is eligible and has not issued and the batch has
issued no command. From then on every cycle repeats. With the rule the batch
gives way after 128 cycles (6 in the model) to R0's ready hit, R0 finishes,
and W0 gets its row. In the channel the same can happen when the turn falls
due near the end of a refresh, so that the 64-cycle wait runs out just after
the row has been opened again.

Without ``ACT_FOR_DIRECTION`` a bank that the current direction needs can be
opened for an older entry of the other direction, which the current direction
then closes again. In the model this only lengthens the wait. The variant
breaks the bound of 41 and passes a bound of 100 with the reads watched.

Four variants reach exactly the states of the runs they come from, so at the
model's size their rules never change a decision. ``TIMED_OUT_ACT`` and
``TIMED_OUT_EXEMPT`` act only when a bank holds two entries of the current
direction that both matter, an ineligible older one and a timed-out one, or
two timed-out ones. With one bucket per direction the older of two entries of
a direction is always the earlier request of the bucket, so only it can be
eligible, and the case needs a second bucket of that direction, which the
model does not have. The starvation rule is therefore covered by the directed
test of design review finding R3. ``POP_PRIORITY`` acts only when both
backlogs can pop in one cycle, which needs more requests than the base run
holds. ``POP_BLOCKS_BYPASS`` acts only when a bypass finds room while a pop of
its own kind is in flight. The intake run reaches a pop that waits behind a
bypass of the other kind (a check added for the purpose found one within
46,000 states), but under the current rules never a bypass that would overtake
a pop of its own kind. With an earlier form of the batch and row rules the
intake run did reach it. Read R0 of the bucket waited in the read backlog
while the window held a write, a request of another bucket and the
reservation of a write pop. The write left, R0's pop started, and the next
read R1 of the bucket reached the input register. The other request left two
cycles after the write, so the window had room for R1 while R0 was still in
the pop pipeline. R1 bypassed, took the insertion port ahead of R0 and entered
the window first. This is design review finding R6 in the form that the single
insertion port gives it, because with the bypass first such a bypass always
wins, and its directed test covers it.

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
     - 9,186,137
     - 18,555,664
     - 100 to 110 s
     - pass
   * - ``ordering_pipeline``, write run
     - 9,186,749
     - 18,609,932
     - 96 to 107 s
     - pass
   * - ``ordering_pipeline``, intake run
     - 8,827,771
     - 23,596,680
     - 122 to 123 s
     - pass

All ran on 4 threads, compiled with ``-O2 -mcx16``, on a machine that other
work shared, so the times vary by about 15% between runs. The variants in the
findings table ran in the same way, and the runs with a bound of 100 were made
by hand with the same options. No model covers prefetch, bank groups, more
than one bank, the device timing beyond the lag of the grants (including the
closed cycle after a column grant for tCCD_S, tWTR_S and tRTW), burst refresh,
precharge-all, a disabled scheduler, more than one refresh in a run, or write
and read ages that differ from the starvation age. Neither model holds two
channels with banks, a second bucket of one direction that follows its own
sequence, the top's per-channel queue or the credit return register, and the
pipeline model fires at most one event of the surroundings per cycle. The
intake run leaves out the refresh and the progress bound, so progress with
requests of other buckets in the window is not checked.
