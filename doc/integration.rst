Grebe-MSC integration notes
===========================

Grebe-MSC is delivered as one hard block, ``grebe``, that schedules the
commands of one x32 GDDR7 device. The GPU's 384-bit memory interface places
twelve instances side by side along the PHY. Inside each instance four
identical channel partitions (``grebe_channel``) stand abreast on the south
edge, facing the PHY, and the top logic with its three SRAMs lies in a band
north of them. The first estimate of the block is 370 x 215 um. The sizes and
figures in these notes are estimates from the `specification
<specification.rst>`_, made before the block was built. The ports and registers
are defined in the `interface specification <interface.rst>`_.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - level
     - use
   * - GDS
     - ``grebe`` (with the partitions merged) and ``grebe_channel``
     - chip assembly
   * - LEF abstract
     - ``grebe`` and ``grebe_channel``
     - chip placement and routing
   * - Liberty timing model, slow and fast corners
     - ``grebe_channel``, and ``grebe`` for chip-level timing
     - timing across the block boundary
   * - Verilog netlist
     - ``grebe``, with the partitions as instances
     - chip netlist, equivalence checking and gate-level simulation
   * - SPEF
     - ``grebe`` and ``grebe_channel``
     - flat timing across the hierarchy
   * - SDC, by mode (``func`` and ``shift``)
     - ``grebe`` and ``grebe_channel``
     - the budgets below

We leave the reserved M6 tracks free of obstructions in the abstracts of both
levels (see below). The blockage that keeps this block's own router off
those tracks is used only in the block's build and is not part of any view.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source and relation
   * - ``clk``
     - 1.125 GHz
     - the 2.25 GHz command clock divided by two outside the block, by the
       same divider that clocks the PHY's command registers
   * - ``pclk``
     - 100 MHz
     - the APB clock, asynchronous to ``clk``
   * - both, in ``shift``
     - 100 MHz
     - the tester

The PHY must register ``phy_*`` on the rising edge of ``clk`` and must put the
row command of a core cycle in its first command-clock cycle (slot 0) and the
column command in the second (slot 1). It therefore needs the phase of the
divided clock, and it takes that from ``clk`` at the boundary. The ``clk`` pin
is in the middle of the north edge and ``pclk`` next to the APB pins. The
block's insertion delay is given in its Liberty model, and the chip's clock
tree must balance ``clk`` against it. Inside the block the skew is held within
120 ps across the hierarchy.

Reset sequencing
----------------

The block issues no mode-register writes and no training. The PHY must
initialize and train the device before the scheduler is enabled. A power-up
runs as follows.

1. Hold ``rst_n`` and ``presetn`` low with both clocks running for at least
   4 ``clk`` cycles and 2 ``pclk`` cycles.
2. Release both resets, in either order.
3. Write the timing, scheduling and prefetch registers if the defaults do not
   suit the device.
4. Write ``CTRL`` with ``enable`` and ``refresh_enable`` set, and with the
   chosen ``map_select`` and ``refresh_burst``.
5. Each channel then runs its recovery (PREab and 8 REFab). At the default
   timing set the AXI ready signals rise about 2,170 cycles (1.93 us) after
   the enable.

A core reset alone (``rst_n``) drops all queued requests without a
completion, so the data path and the GPU's outstanding transactions must be
reset with it. The configuration survives, and recovery runs again at the next
enable. If the scheduler is still enabled, that is at once.

A reset of the APB domain alone (``presetn``) returns the registers to their
defaults and disables the scheduler and refresh, but keeps the queued
requests. Software must program the registers again and enable the scheduler.
While the scheduler is disabled the device gets no refresh, so software must
not leave it disabled for longer than the device can go without refresh.

PHY connection
--------------

Each channel has its own slice of ``phy_row_*`` and ``phy_col_*``. The PHY pins
of partition c sit on the south edge directly below it, and they leave from
flops at the partition's south edge, so the outputs are budgeted at 355 ps of
external delay. The port has no ready signal. The PHY must take one row command
and one column command per channel in every cycle, and maps them onto the
device's command bus. Row commands are ACT, PRE, PREab and REFab
(``phy_row_cmd`` 0 to 3), and column commands are RD and WR of 32 bytes
(``phy_col_write``). The block spaces commands so that the device sees at least
twice each register value in command clocks, so the PHY must pass the commands
on with a fixed latency and keep their slots. Write data goes from the data
path to the PHY and read data from the PHY to the data path, and neither passes
through this block.

Data-path connection
--------------------

The data path learns of each column command from the completion slice of its
channel, exactly two cycles after the command is on ``phy_col_*``. The record
carries the direction, a prefetch flag, the request's ID, the line address,
the beat and a last flag. The ``cpl_*`` outputs are on the north edge and are
budgeted at 445 ps.

- A WR can reach the PHY 6 cycles after its AW handshake. The data path should
  therefore forward AW to this block only once it holds the line's write data,
  and it must present each beat to the PHY within the device's write latency
  after the completion.
- Completions of one ID in one direction come in acceptance order, so R data
  in AXI ID order follows directly from them.
- The data path gives the AXI write response only after the line's last WR
  completion. A master that needs a later read to see the write waits for that
  response, because the block does not order reads against writes.
- Prefetch completions (``cpl_prefetch`` set, ID 0) carry lines that no master
  asked for. The data path must discard a prefetched line at any WR completion
  for that line that follows the prefetch's first RD completion, including a
  WR between the prefetch's beats. The block still issues each demand read to
  the device, so the data path can answer a read from a kept prefetched line
  or from the read's own data.

AXI request buses
-----------------

The top takes requests on the AR and AW channels of AXI4, with the address and
ID only. Each transfer asks for one 128-byte line, so there are no length,
size or burst signals, and ``addr[6:0]`` are ignored. The GPU's fabric must
hold valid until ready as AXI4 requires, and must send no address beyond the
device, because the block does not check the unused row bits. The ready
signals are low during a core reset, while the scheduler is disabled, during
recovery, and while a bucket or a channel queue is full. The AXI pins are on
the north edge and are budgeted at 400 ps in and out.

Reserved M6 tracks for the GPU's buses
--------------------------------------

The GPU routes its L2-to-PHY buses across the controllers on M6. Over the
partition row, one M6 track in three is reserved for them. M6 runs east to
west, and its tracks lie at y = 0.016 + 0.064 k um from the block's origin.
Tracks with k a multiple of 3 (a pitch of 0.192 um) are reserved from the west
edge to the east edge of the block, across all four partitions and the
channels between them. Each reserved track is free of obstructions in both
abstracts for 0.048 um on each side of its centre line, which is room for a
minimum-width wire (0.032 um) at minimum spacing.

The GPU's router can use those tracks under these conditions:

- the block is placed with its origin on the chip's M6 track grid, so that
  the reserved tracks of neighbouring instances line up (a y offset that is a
  multiple of 0.192 um, and of 8.64 um where rows must line up as well),
- its wires stay on M6 and run straight across, with no via inside the block
  outline, because M5 and M7 there belong to the block,
- its wires are of minimum width and centred on the reserved tracks.

The block's timing was closed without wires on the reserved tracks, and the
partition's own M6 signals run on the neighbouring tracks at minimum spacing.
Chip integration must therefore run crosstalk analysis with the GPU's buses in
place. This is a known weakness of the plan, and no margin for it is held in
the block's budgets.

Power
-----

The block's supply is on M8 and M9 straps, with pins on M9, and is fed from
flip-chip bumps with each rail's bumps on a 50 um grid. The static drop is
held within 3% of 0.63 V per rail inside the block, shared as 2% for the top's
grid and 1% inside each partition, so the chip's bump and package drop comes
on top of that. The first estimate of the block's power is 162 mW, of which
the 11 SRAMs take about 50 mW with the 3 mW estimate of each.

Port budgets and scan
---------------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - ``s_axi_*``
     - ``clk``
     - 400 ps in and out
   * - ``phy_*``
     - ``clk``
     - 355 ps out
   * - ``cpl_*``
     - ``clk``
     - 445 ps out
   * - ``apb_*``
     - ``pclk``
     - 4 ns in and out
   * - ``scan_in``, ``scan_out``
     - both, in ``shift``
     - 3 ns in and out

The block has 37 scan chains: 8 in each partition (``scan_in[8c+7:8c]``),
4 on ``clk`` in the top (bits 35 to 32) and 1 on ``pclk`` (bit 36). In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.
``test_mode`` holds the synchronized resets inactive, and the clock gates
pass the clock while ``scan_en`` is 1.
