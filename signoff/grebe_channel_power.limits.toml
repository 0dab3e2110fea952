# Grebe-MSC channel partition after power recovery: the partition's limits and its power target
include = "signoff/grebe_channel.limits.toml"

# one partition on the sustained four-stream workload, 1 mW below the 19.52 mW of the released partition, in the same outline and pins
[[goal]]
figure = "power_mw"
max = 18.5
