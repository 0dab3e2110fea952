# Grebe-MSC top level, release 1.2: the routed top of release 1.1 with release 1.2's partition
# The top's sources are release 1.1's, with the partition's power patches, from the copy under
# build/grebe_power/src. Its database, DEF and netlist are release 1.1's, copied as they are, and its GDS is
# merged again with the new partition's.
include = ["signoff/grebe_power.limits.toml", "signoff/grebe.settings.toml"]
design = "build/grebe_power/grebe.json"

[files]
synth = "build/grebe_power/synth/grebe.v"
def = "build/grebe_power/layout/results/6_final.def"
gds = "build/grebe_power/layout/results/6_final.gds"

# functional mode: scan and test mode off, and the scan outputs constant
[[mode]]
name = "func"
sdc = ["build/grebe_power/src/constraints/grebe.sdc", "build/grebe_power/src/constraints/grebe_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["build/grebe_power/src/constraints/grebe_shift.sdc"]

# The top of release 1.1 is the start, and nothing of its own changes: ports, pins, outline, clock tree,
# placement, logic and netlist are all kept.
[frozen]
start = "build/grebe_eco/layout/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
reason = "release 1.2 changes only the inside of the partition, whose abstract the top already holds"

# No cell of the top moves, and none is added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# the channel partition of release 1.2, hardened once and placed four times, counted at its own run's power
[[macro]]
name = "grebe_channel"
lef = "build/grebe_channel_power/layout/results/grebe_channel.lef"
gds = "build/grebe_channel_power/layout/results/6_final.gds"
lib = { slow = "build/grebe_channel_power/layout/results/grebe_channel_slow.lib", typical = "build/grebe_channel_power/layout/results/grebe_channel_typical.lib", fast = "build/grebe_channel_power/layout/results/grebe_channel_fast.lib" }
report = "build/signoff/grebe_channel_power/report.json"
