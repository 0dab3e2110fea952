# Grebe-MSC top level with the power-recovered partitions: the top's limits and the block's power target
include = "signoff/grebe.limits.toml"

# the whole block on the sustained four-stream workload, the four partitions counted at their own runs' power
[[goal]]
figure = "power_mw"
max = 106.0
