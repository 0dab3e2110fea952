# Grebe-MSC channel partition, release 1.2: release 1.1's partition with its power recovered
# The sources are release 1.1's with the patches in eco/ applied to a copy under build/grebe_power/src, and
# the layout is built again from them with the released partition's floorplan, pins and settings.
include = ["signoff/grebe_channel_power.limits.toml", "signoff/grebe_channel.settings.toml"]
design = "build/grebe_power/grebe_channel.json"

[files]
synth = "build/grebe_channel_power/synth/grebe_channel.v"
def = "build/grebe_channel_power/layout/results/6_final.def"
gds = "build/grebe_channel_power/layout/results/6_final.gds"

# functional mode: the flow's constraints with scan and test mode off
[[mode]]
name = "func"
sdc = ["build/grebe_power/src/constraints/grebe_channel.sdc", "build/grebe_power/src/constraints/grebe_channel_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["build/grebe_power/src/constraints/grebe_channel_shift.sdc"]

# The released partition's abstract stands four times in the top of release 1.1, so its ports, pins, pin
# order and outline are kept. Cells, clock tree and wires inside it are new.
[frozen]
start = "build/grebe_channel/layout/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition of release 1.2 must fit the released top without a change to its pins or outline"
