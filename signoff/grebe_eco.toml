# Grebe-MSC top level, release 1.1: the released top with its scan outputs gated by scan_en
# The ECO takes the top's limits unchanged. Its sources are the released ones with the patches in eco/
# applied to a copy under build/grebe_eco/src, and its layout is the released routed top with the gates
# added by flow/eco/scan_out_gating.tcl.
include = ["signoff/grebe.limits.toml", "signoff/grebe.settings.toml"]
name = "grebe_eco"
design = "build/grebe_eco/grebe.json"

[files]
synth = "build/grebe_eco/synth/grebe.v"
def = "build/grebe_eco/layout/results/6_final.def"
gds = "build/grebe_eco/layout/results/6_final.gds"

# functional mode: scan and test mode off, and the scan outputs constant
[[mode]]
name = "func"
sdc = ["build/grebe_eco/src/constraints/grebe.sdc", "build/grebe_eco/src/constraints/grebe_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["build/grebe_eco/src/constraints/grebe_shift.sdc"]

# The released routed top is the start. Its ports, pins, outline, clock tree and the place of every start
# cell are kept, and so are its netlist and logic, but for the change itself. The ECO adds one gate for
# each scan output (scan_out_gate_0 to scan_out_gate_36), which needs no buffer, and each gate takes the
# place of one fill cell. The exceptions, each with its reason:
# - scan_out_gate_*: the 37 gates, which are the change
# - scan_out[*]: each scan output's logic, which is now its chain's last flop AND scan_en
# - scan_out_32__buffer to scan_out_36__buffer, and output542 to output573: the port buffers of
#   scan_out[36:32] and scan_out[31:0] in the released top, whose input is now the gate's output
# The pattern scan_out* covers the first three, since a port's name holds brackets.
[frozen]
start = "build/grebe/layout/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
except = [
    "scan_out*",
    "output542", "output543", "output544", "output545", "output546", "output547", "output548",
    "output549", "output550", "output551", "output552", "output553", "output554", "output555",
    "output556", "output557", "output558", "output559", "output560", "output561", "output562",
    "output563", "output564", "output565", "output566", "output567", "output568", "output569",
    "output570", "output571", "output572", "output573",
]
reason = "the scan-output gates are the change of release 1.1, and each gate sits between its chain's last flop and the port buffer"

# Targets of the ECO
# No start cell moves.
[[goal]]
figure = "cells_moved"
max = 0

# Cells added are the 37 gates and nothing else.
[[goal]]
figure = "cells_added"
max = 37

# Nets routed again are counted and recorded, with no bound.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# the channel partition, hardened once and placed four times
[[macro]]
name = "grebe_channel"
lef = "build/grebe_channel/layout/results/grebe_channel.lef"
gds = "build/grebe_channel/layout/results/6_final.gds"
lib = { slow = "build/grebe_channel/layout/results/grebe_channel_slow.lib", typical = "build/grebe_channel/layout/results/grebe_channel_typical.lib", fast = "build/grebe_channel/layout/results/grebe_channel_fast.lib" }
