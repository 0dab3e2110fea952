# Grebe-MSC top level: implementation settings
include = ["signoff/grebe.limits.toml", "signoff/grebe.settings.toml"]
design = "designs/grebe.json"

[files]
synth = "build/grebe/synth/grebe.v"
def = "build/grebe/layout/results/6_final.def"
gds = "build/grebe/layout/results/6_final.gds"

# functional mode: the flow's constraints with scan and test mode off
[[mode]]
name = "func"
sdc = ["constraints/grebe.sdc", "constraints/grebe_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/grebe_shift.sdc"]

# the channel partition, hardened once and placed four times
[[macro]]
name = "grebe_channel"
lef = "build/grebe_channel/layout/results/grebe_channel.lef"
gds = "build/grebe_channel/layout/results/6_final.gds"
lib = { slow = "build/grebe_channel/layout/results/grebe_channel_slow.lib", typical = "build/grebe_channel/layout/results/grebe_channel_typical.lib", fast = "build/grebe_channel/layout/results/grebe_channel_fast.lib" }
