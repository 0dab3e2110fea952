# Grebe-MSC channel partition: implementation settings
include = ["signoff/grebe_channel.limits.toml", "signoff/grebe_channel.settings.toml"]
design = "designs/grebe_channel.json"

[files]
synth = "build/grebe_channel/synth/grebe_channel.v"
def = "build/grebe_channel/layout/results/6_final.def"
gds = "build/grebe_channel/layout/results/6_final.gds"

# functional mode: the flow's constraints with scan and test mode off
[[mode]]
name = "func"
sdc = ["constraints/grebe_channel.sdc", "constraints/grebe_channel_func.sdc"]

# scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/grebe_channel_shift.sdc"]

