Same-ID ordering models
=======================

Same-ID ordering rests on a small protocol between the top and the channels.
The ordering unit gives every read and write a bucket and a sequence number,
each channel issues a request only when its retired-sequence table shows that
the request's predecessor has issued its last column command, and the top
broadcasts every last-column report back to all channels. We check this
protocol with two Murphi models before the RTL of the ordering unit, the
window and the pickers is written. Both are in ``model/`` and are checked with
rumur. ``make model`` runs them, and ``make -C model variants`` runs one copy
of a model for each fix that it contains, with that fix turned off, each of
which must end in a counterexample. The generated C, the binaries and the logs
go to ``build/model/``.

Both models shrink the design to the smallest size at which requests still
collide. Sequence numbers wrap at 4 in the first model and 3 in the second,
with at most one request fewer outstanding per bucket, as 63 is to the 6-bit
field. A line takes two column commands instead of four, which is enough for
another request to fall between them.

Message model
-------------

``model/ordering_messages.m`` holds the top and two channels. The top keeps
the next sequence number, the outstanding count and the last retired sequence
of each bucket. A request is dispatched to either channel and reaches it after
any delay, in any order relative to other requests. A channel issues a column
command of any request that its own table shows eligible, and after the last
one it sends a report to the top on an ordered link. The top takes the report,
frees the bucket slot and sends the retirement on an ordered broadcast link to
each channel, whose table then advances. Every receiver checks what arrives:
a report for a request that is not the oldest outstanding one of its bucket,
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
checker then found this trace. Three reads of one bucket (0, 1 and 2) go to
channel 1, and 0 and 1 retire there. Their broadcasts have not yet reached
channel 0, whose table still reads 3, its reset value. Read 3 goes to channel
1, and the next read wraps to sequence 0 and goes to channel 0, which finds it
eligible against the stale table and issues it ahead of reads 2 and 3.

We therefore require that a retirement broadcast reaches every channel's table
no later than any request that the top accepts after counting that
retirement. In the planned pipeline the broadcast passes the top's report
register and the partition's input flop, while a request accepted in the same
cycle still has the dispatch queue, the dispatch register and the partition
input register ahead of it, so the rule holds. A change that lengthens the
broadcast path or shortens the request path must keep it. The model holds the
rule as ``BROADCAST_FIRST``, and turning it off gives the trace above
(5,774 states).

Pipeline model
--------------

``model/ordering_pipeline.m`` holds one channel cycle by cycle, with one rule
firing per cycle, and every register and table of the request path:

- the dispatch register and the partition input register
- read and write backlogs of two entries each, which are FIFOs with a
  one-cycle read, and the top's two credits for each
- the bypass, taken only when the backlog of that type is empty, no pop from
  it is in flight and the window has a free entry of that type
- a pop that reserves its window entry when the read starts, and backlog
  output inserted ahead of any bypass in the same cycle
- a window of three entries with an age matrix, one entry held for reads and
  one for writes
- the retired-sequence table, the eligible bit of every entry, and the
  broadcast with one slot for this channel and one for another, including a
  broadcast in an entry's insertion cycle
- one bank with two rows, registered row and column grants, a bank state
  updated from the registered grants in the next cycle, and both pickers
  masked while either grant register is full
- an age counter in each entry, saturating at the threshold of 2 cycles
- read and write modes with the entry and exit rules of design review finding
  R2, a high watermark of 2 queued writes, a low watermark of 0 and batches of
  2 column commands

The surroundings choose one event per cycle: nothing, a read or a write to
either row, a sequence number handed to a request in another channel, or the
retirement of the oldest such request once its predecessor has retired. The
other channel's requests therefore make sequence gaps and arrive out of step,
exactly as another channel would make them.

It checks the following:

- a window entry is written only while free or reserved for that pop, and a
  backlog output always finds its reserved entry
- requests of a direction enter the window in the order they arrived
- every column command of a request comes after the last column command of
  the older requests of its bucket
- the eligible bit of every entry equals the comparison with the table
- every broadcast is the successor of the table's value
- no backlog overflows, and credits always cover the requests outside the
  window
- no PRE and column command go to one bank in one cycle, and no PRE closes the
  row of a line that has issued some but not all of its column commands
- the next request of a bucket, once this channel holds it, retires within 32
  cycles, whatever the surroundings do (a bounded-progress check, since every
  cycle has a move and rumur's deadlock check does not apply)

The bound of 32 cycles is a figure of the model at its tiny thresholds, not a
latency of the design. A bound of 20 failed on an ordinary trace in which a
read waits behind two writes that had timed out before it, so we raised it.
The progress check is local to the channel, which is enough for the whole
block. Because every channel receives its requests in acceptance order, the
oldest unretired request of each direction is eligible and every request ahead
of it in its channel has issued, so it finds an entry and, by this check,
issues within the bound.

The model passed (21,872,115 states, 44,034,003 rules fired, 168 s on 4
threads). It leaves out refresh, prefetch, bank groups and every timing
parameter beyond the one-cycle lag of the grants, a second bucket per
direction, the top's per-channel queue and the credit return register. It
fires at most one event of the surroundings per cycle.

Rules we had to settle
~~~~~~~~~~~~~~~~~~~~~~

The plan leaves some rules open, and the model fixes them as follows. The RTL
must follow the same readings.

.. list-table::
   :header-rows: 1

   * - rule
     - reading in the models
   * - retired-sequence table at reset
     - every bucket reads 63 (3 in the model), so sequence 0 is eligible
   * - age of an entry
     - counts from window insertion and saturates at the threshold
   * - timed-out entry
     - an eligible entry past the starvation age; an ineligible one has no
       effect on the pickers or the mode
   * - PRE
     - the bank is open, no eligible, unblocked hit remains, and any entry
       needs another row of the bank
   * - hit blocking
     - a timed-out entry that needs another row blocks every other hit of its
       bank, but not the hits of the oldest timed-out entry or of a line that
       has started
   * - ACT
     - the oldest timed-out entry of the bank if there is one, else the oldest
       entry, eligible or not
   * - mode change on age
     - only toward the direction of the oldest timed-out entry
   * - read batch limit
     - ends read mode only while a write is queued
   * - queued writes
     - window entries and reserved entries of writes, plus the write backlog

Findings
~~~~~~~~

Each fix is a constant in the model, and each variant turns one off. The
table lists what each variant found.

.. list-table::
   :header-rows: 1

   * - fix turned off
     - result
     - states
   * - ``OLDEST_STARVED_ACT``
     - progress bound broken, PRE and ACT to the same row repeat forever
     - 480
   * - ``STARTED_LINE_EXEMPT``
     - PRE in the middle of a line
     - 121,060
   * - ``BROADCAST_AT_INSERT``
     - eligible bit differs from the table
     - 280
   * - ``OLDEST_STARVED_MODE``
     - progress bound broken, the mode flips every cycle
     - 25,867,802
   * - ``POP_BLOCKS_BYPASS``
     - no counterexample
     - 21,872,115

Without ``OLDEST_STARVED_ACT`` the ACT goes to the oldest entry. A write (row
1) and a read (row 0), both eligible and both timed out, then block each
other. The write gets the ACT, the read's timeout blocks the write's hits, the
bank is precharged, and the write gets the ACT again. The fix gives the ACT to
the oldest timed-out entry and exempts its hits from blocking.

Without ``STARTED_LINE_EXEMPT`` an entry that has issued the first column
command of its line loses its row when another entry times out, which breaks
the interface rule that the four column commands of a line issue on one open
row. This rule is new: a line that has started is neither blocked nor
precharged until its last column command.

Without ``BROADCAST_AT_INSERT`` an entry inserted in the cycle that its
predecessor's broadcast arrives stays ineligible, which the plan already
forbids.

Without ``OLDEST_STARVED_MODE`` the exit rules of R2 read "the oldest read has
waited past a threshold" and "the oldest write has waited past a threshold"
on their own. When a read and a write both time out, write mode ends for the
read and read mode ends for the write, so the mode changes every cycle. In the
model this only slows progress past the bound, but in the device each change
costs tWTR or tRTW. This rule is also new: the age rules change the mode only
toward the direction of the oldest timed-out entry, the same entry that gets
the ACT.

``POP_BLOCKS_BYPASS`` gave no counterexample. With a one-cycle backlog read,
a pop that reserves its entry and output inserted ahead of the bypass already
keep FIFO order into the window, so the rule that no pop may be in flight
adds nothing in the model. The RTL keeps it, as the plan states, and the
directed test of R6 still covers it.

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
the next read of its bucket. With the fix the model passes, so R0 times out,
gets the next ACT ahead of W1 and issues, and the fix removes the case. The
``OLDEST_STARVED_ACT`` variant stops at its first counterexample, which is a
shorter loop of the same kind between two eligible entries, so the trace of
this exact case without the fix was not printed. R1 and then W1 follow once the broadcasts
of R0 and W0 arrive. The cost is the starvation age, which each channel waits
before R0 or W0 gets its row. That is 512 cycles at the default setting of
``SCHED2``.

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
       cycle; it must issue after the other 62
   * - ``OLDEST_STARVED_ACT``
     - an eligible read and an eligible write of one bank on different rows,
       both held past the starvation age; both must complete
   * - ``STARTED_LINE_EXEMPT``
     - a line that has issued beats 0 and 1 when another entry of its bank,
       on another row, passes the starvation age; no PRE may reach the bank
       before beat 3
   * - ``BROADCAST_AT_INSERT``
     - a request inserted by the bypass in the cycle that its predecessor's
       broadcast arrives; it must issue without a further broadcast
   * - ``OLDEST_STARVED_MODE``
     - a read and a write of one bank on different rows, both past their
       ages; the mode may change at most twice before both complete
   * - ``POP_BLOCKS_BYPASS``
     - the window full and one read in the backlog, a read of the same ID
       arriving as an entry frees (the R6 case)
   * - cross-channel case
     - the four requests above in channels 0 and 1, with W0 and R0 held in
       their backlogs by full windows; all four must complete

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
   * - ``ordering_pipeline``
     - 21,872,115
     - 44,034,003
     - 168 s
     - pass

Both ran on 4 threads, compiled with ``-O2 -mcx16``. The variants in the
findings table ran in the same way. No model covers refresh, prefetch, bank
groups or the device timing beyond the lag of the grants, and none holds two
channels with banks.
