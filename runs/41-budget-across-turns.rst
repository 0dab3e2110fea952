Run 41: a blocked bank's line budget across batch turns
=======================================================

Release 2.1 bounded a same-ID chain of timed-out hits in a blocked bank to
16 lines after each ACT (run 40), but the bound did not survive a turn. The
count restarted whenever the bank was not blocked for the current direction,
which for a bank that only a write blocks is every read batch. With refresh
disabled, at the reset value of every register but ``CTRL.enable``, channel
2 kept 40 writes of AWID 5 outstanding on row 0x32c of bank group 1, bank 0,
beside other writes and six reads of that row, and a write X of AWID 7 to
row 0x45b of the bank followed. In each write batch the chain finished its
16 lines, the bank was precharged and opened for X, and the batch reached
its length of 256 commands before X's first WR could go. The read batch then
closed X's row and opened row 0x32c for its reads, and the next write batch
started the count at 0. X did not complete in 20,000 cycles, while 951 chain
writes did.

Repair
------

f7dc12a changes the line count of the window. It restarts only at an ACT to
the bank or while the bank is blocked for neither direction, and the budget
of an ACT belongs to the direction of the mode in which the ACT was granted
(the window registers the mode for the registered row grant). Timed-out hits
of the other direction neither hold the row nor take column commands on
it, so a batch of the other direction that opens the chain's row again
leaves the chain no lines in the next batch of its own. The specification's
Progress section carries the argument over batches of the blocked direction
that end before the blocked entry's first column command: each later batch
of that direction needs only a PRE, the ACT and tRCD, about 70 cycles at the
default timing set.

Three forms of the rule were synthesized. The one kept registers the spent
flag of each bank for the next mode:

==========================================================  ======  ========
form                                                        cells   area um²
==========================================================  ======  ========
release 2.1 (d995ca8)                                       65,964  9,586.8
owner bits, spent flag selected by the mode in each entry   66,664  not read
owner bits, spent flag selected by the mode once per bank   67,712  9,756.9
a count set to 16 at every turn, no owner bits              67,381  9,727.1
one owner bit, registered spent flag                        66,988  9,728.4
owner bits, registered spent flag (f7dc12a)                 66,072  9,650.3
==========================================================  ======  ========

The count set to 16 at every turn keeps the bound too, but it takes from a
blocked entry the row that its own ACT opened in an earlier batch of its
direction whenever another entry keeps the bank blocked, and it came out
1,309 cells larger. The one-bit owner drops the budget that both directions
hold after the bank was blocked for neither. The counts differ by more than
the logic added, because synthesis closes the clock with 2 to 3 ps to spare
in each form and sizes the rest of the partition to suit.

Floorplan and layout
--------------------

On the core of release 2.1 (94.50 x 189.00 um) the netlist of f7dc12a read
58.4% at the floorplan, outside the specification's 57% within one point
(floorplanned with release 2.1's scripts in a second checkout).
The die is at the locked limit of 18,272 um², so 0655ae7 widens the core
inside it to the die less 0.27 um at the sides and 0.54 um at the ends,
95.04 x 190.08 um::

    PASS utilization: 57.8% at the floorplan against 57% within 1 point, 65.3% with padding and halos
    INFO core for 57%: 95.58 x 191.16 um (354 steps of 0.27 um)

The check's line now asks for the whole die, so the outline has no room
left for a larger netlist.

The first layout on that core routed without violations, but its routed
check read -6.1 ps at the slow corner, at ``phy_col_addr[5]``, and -10.2 ps
with the constraints read as sign-off reads them::

    -10.2    3      u_phy.phy_col_addr[5]$_SDFF_PP0_/QN                          phy_col_addr[5]
    -6.9     4      u_phy.phy_col_addr[3]$_SDFF_PP0_/QN                          phy_col_addr[3]

The register stood at y = 184.7 um, at the north edge, 185 um from its pin.
A survey of the routed partition found 89 of its 110 output ports driven
from more than 20 um, all 35 PHY outputs among them (up to 190 um), against
the plan's PHY registers along the south edge. ``port_registers.tcl`` now
moves each PHY output register, and the buffers and inverters between it and
its port, onto its pin after global placement and before the chains are
stitched (35 registers and 75 buffers and inverters). The next layout met
setup with +8.9 ps in the routed check, but left three router violations at
one pin of the write backlog::

    violation type: Short
        srcs: net:VDD net:net13554
        bbox = (86.9510, 170.4960) - (86.9870, 170.5200) on Layer M4

The router had reached the pin from an M5 track inside the pin's edge, and
the via touched the register file's own VDD stripe. With the wider core the
write backlog stood 0.24 um further east, so a VDD strap of the M5 pattern
lay 0.34 um inside its pin edge, against 0.58 um in run 40. The layout
before had the same geometry and routed that pin without violations, so the
strap's place is a likely cause, not a shown one. The pattern now starts
0.81 um inside the west core edge, which restores the 0.58 um, and the next
layout routed without violations. Its worst end was inside the window,
-1.9 ps, on a path of 23 SLVT cells between an RVT and an LVT register, with
the launch 52 ps later in the tree than the capture::

    -1.9     23     u_window.entry_beat[0][1]$_DFF_P_/QN                         u_intake.room[0][2]$_DFF_P_/D

The routed repair found no move that gained, so ``route_register_vt.tcl``
now runs after it and swaps the registers of every end within 5 ps of a
miss to the SLVT cell of the same size and footprint, taking back a swap
after which hold fails. It swapped 14 registers.

==================================  ===============  ===============
figure                              run 40           run 41
==================================  ===============  ===============
partition synthesized cells         65,964           66,072
partition registers                 9,646            9,695
starting utilization                58.0% (65.6%)    57.8% (65.3%)
partition core                      94.50 x 189.00   95.04 x 190.08
partition setup, routed check       +26.2 ps         +1.4 ps
partition hold, routed check        +9.0 ps          +6.9 ps
top setup, routed check             +20.1 ps         +39.6 ps
top hold, routed check              +10.1 ps         +9.7 ps
router violations                   0, 0             0, 0
==================================  ===============  ===============

Both levels were laid out at 4 threads in the working tree from 6e18dde.
The partition's setup margin in the routed check is the smallest since run
39, and the register swap is a repair of the last few picoseconds rather
than of a cause. The window's paths to the intake's room count, 23 to 28
levels, are the limit now.

Tests
-----

35949d7 adds ``chain_turn`` and ``read_chain_turn`` to the ``starvation``
run (``tb/README.rst``). On the RTL of d995ca8 ``chain_turn`` fails::

    BENCH FAIL progress, cycle 54401: the write of ID 0x007 to row 0x45b of bank 4 of channel 2 unfinished 4000 cycles after its handshake at cycle 50399, while 181 writes of ID 0x005 to row 0x32c finished over 11 runs of WR and bank 4 of channel 2 took 18 PRE and 18 ACT, 10 of them to row 0x32c

and ``read_chain_turn``, run on past that failure, fails in the same way
(185 chain reads, 20 PRE and 19 ACT). On f7dc12a both pass::

    chain turn: the write of ID 0x007 finished 1282 cycles after its handshake at a starvation age of 512 cycles, while 44 writes of ID 0x005 to row 0x32c finished over 3 runs of WR and bank 4 of channel 2 took 3 PRE and 3 ACT, 2 of them to row 0x32c

The whole bench passes 12 of 12 on f7dc12a with ``channel_issue_pct``
80.38, and the ``starvation`` run takes about 2.8 s more. In both parts the
blocked line gets its ACT while its own batch still runs, because the count
now runs on across turns, so no batch of the other direction opens the
chain's row again between the blocked line's handshake and its completion.
The rule that such a batch leaves the chain no lines is therefore not
reached by these parts, and S36's mutant 92 below shows it.

e4865ab adds ``chain_owner``, which takes the traffic of ``chain_turn`` at
tRCD 63 and a write batch of 267 commands, so that a write batch spends the
chain's 16 lines, opens the bank for X and ends inside tRCD, and the read
batch opens row 0x32c again. With the owner flags of every bank held at both
directions, in a copy of the window built outside the repository, it
fails::

    BENCH FAIL progress, cycle 66237: the write of ID 0x007 to row 0x45b of bank 4 of channel 2 unfinished 4000 cycles after its handshake at cycle 62235, while 151 writes of ID 0x005 to row 0x32c finished over 10 runs of WR and bank 4 of channel 2 took 17 PRE and 16 ACT, 9 of them to row 0x32c, 7 of those for a RD after row 0x45b had closed unused

and on the RTL it passes, with one such reopening of row 0x32c before X
finishes after 1,610 cycles. The case is reached only at write batches of
264 to 268 commands at tRCD 63 and of 266 and 267 at tRCD 61, and the part
fails its own check that the case happened outside that band (tb/README.rst,
Weaknesses). S38 ran the partition's ``bench`` and ``gatesim`` with it
(``--only``): 15 of 15 and 24 of 24 items passed, the part reached the case
at gate level from every start (X finished after 1,617 to 1,628 cycles, with
one reopening of row 0x32c), and the bench took 45.0 s of simulation.

Sign-off
--------

S35 ran the partition's whole sign-off with ``--record`` in the working tree
at 6e18dde, before 35949d7, so its bench and gate-level runs are those of
the bench without the two new parts. S36 ran the top's with them::

    S35: PASS  bench        15 of 15 items passed, 1427 s
    S35: PASS  gatesim      24 of 24 items passed, 1610 s
    S35: PASS  mutants      2 of 2 items passed, 1910 s
    S35:         note: survivor 93 (control): rtl/channel/grebe_channel_intake.sv:204: 'write_backlog_count == '0' stuck at 1, in the logic of u_intake.write_bypass
    S35: SIGNOFF PASS grebe_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    S36: PASS  gatesim      24 of 24 items passed, 1776 s
    S36: PASS  mutants      2 of 2 items passed, 2963 s
    S36: PASS  levels       1 of 1 items passed, 0 s
    S36: SIGNOFF PASS grebe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================  ================
figure                                 run 40 (S33/S34)  run 41 (S35/S36)
=====================================  ================  ================
partition setup (SS), hold (FF)        +41.3, +7.5 ps    +10.7, +4.6 ps
top setup (SS), hold (FF)              +77.1, +8.6 ps    +50.7, +3.4 ps
partition power, block power           19.26, 108.77 mW  19.78, 110.95 mW
static drop, partition VDD and VSS     0.52%, 0.72%      0.56%, 0.70%
static drop, top VDD and VSS           1.51%, 1.05%      1.50%, 1.05%
partition cell area, wire length       10,963, 702,098   11,200, 779,409
mutants, partition                     30/30, 19/20      30/30, 19/20
mutants, top                           29/30, 17/20      28/30, 16/20
coverage, lines and branches           100%, 100%        100%, 100%
workload, lowest channel               80.43%            80.38%
bench, seconds of simulation           40.1, 37.9        35.0, 39.7
=====================================  ================  ================

Both runs wrote their figures to ``runs/signoff.csv`` (06cc1a9 and
065365f). The partition's setup and hold margins at sign-off are the
smallest since run 39. Its wire length grew by 11%, which was not analysed
further.

At the top six mutants survive, against four in run 40: 15
(``row_names_bank`` stuck at 0 in the column picker's lag mask), 22 (the
APB bridge's answer to a refused request), 92 (the reset of
``budget_owner`` inverted, so that both directions own every budget for
good), 96 (``column_valid`` stuck at 1 in a partition's completion report),
98 (a bank timer's reset stuck inactive) and 99 (``read_valid`` stuck at 1
in the stream table's update). The mutants are drawn again from the changed
RTL, so the numbers differ from run 40's. Mutant 92 is the untested owner
rule above.

``make checks`` then passed all 11 checks on S35's and S36's databases:

==================================  ============================================
check                               run 41
==================================  ============================================
flat timing, slow corner            setup +10.7 ps, hold +15.5 ps (func); setup +148.1 ps, hold +15.5 ps (shift)
flat timing, fast corner            setup +246.0 ps, hold +3.2 ps (func); setup +525.2 ps, hold +3.2 ps (shift)
skew across the partition boundary  66.4 ps (slow), 52.6 ps (fast)
utilization, partition              57.8% (65.3% with padding and halos)
channels                            6.18 um
SLVT share                          24.0% partition, 4.6% top
rule exceptions                     0, 0, 0 at both levels
scan shift                          8 of 8 and 37 of 37 chains
four-state                          0 unknown control outputs in ``reset_core``
==================================  ============================================

The skew across the partition boundary is three times run 40's (22.7 and
19.3 ps), within the 120 ps of the specification. The partition's tree is
new, and the top's was balanced against its new views, but the cause of the
larger figure was not read.

``make handoff`` wrote the 30 files of the hand-off with every reserved M6
track free in both abstracts, and ``make handoff-readback`` found 1,915 port
checks that differ from flat timing by more than 10 ps (worst +92.1 ps setup
at ``phy_row_cmd[7]`` and +105.3 ps hold at ``scan_in[24]``, slow), against
1,816 in run 38. They were not analysed again.

S37 then ran the partition's ``bench`` and ``gatesim`` again with the two
new parts (``--only``, so SIGNOFF PARTIAL): 15 of 15 and 24 of 24 items
passed, and the bench took 43.7 s of simulation, over the command's advice
of 40 s. At gate level from every start the parts pass with figures a few
cycles apart from the RTL's::

    chain turn: the write of ID 0x007 finished 1312 cycles after its handshake at a starvation age of 512 cycles, while 47 writes of ID 0x005 to row 0x32c finished over 3 runs of WR and bank 4 of channel 2 took 3 PRE and 3 ACT, 2 of them to row 0x32c
    read chain turn: the read of ID 0x007 finished 1179 cycles after its handshake at a starvation age of 512 cycles, while 42 reads of ID 0x005 to row 0x32c finished over 3 runs of RD and bank 4 of channel 2 took 2 PRE and 2 ACT, 1 of them to row 0x32c

Not done in this run: the release run of release 2.2 from a clean checkout
(``make signoff SIGNOFF_FLAGS=--release``), a mutation run with
``chain_owner`` in the bench, the owner rule in the read direction, a
complete CI run on release 2.2, directed tests of the two pipeline
model counterexamples, and design review T4.
