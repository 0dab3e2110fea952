# Grebe-MSC top level: implementation settings
include = "signoff/grebe.limits.toml"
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

# Flip-chip bumps
# Each rail's bumps stand on a 50 um grid centred on the die, the VSS grid
# offset by 25 um in x and y from the VDD grid. A 16 um pad feeds every M9
# strap of its net that lies wholly under it, at the pad's centre row. The
# points are for the die of 421.254 x 250.02 um, with M9 VDD straps at
# 2.54 + 10.8k um and VSS straps at 5.14 + 10.8k um.
[power]
sources.VDD = [
    ["M9", 13.34, 25.01], ["M9", 56.54, 25.01], ["M9", 67.34, 25.01], ["M9", 110.54, 25.01],
    ["M9", 153.74, 25.01], ["M9", 164.54, 25.01], ["M9", 207.74, 25.01], ["M9", 261.74, 25.01],
    ["M9", 304.94, 25.01], ["M9", 315.74, 25.01], ["M9", 358.94, 25.01], ["M9", 412.94, 25.01],
    ["M9", 13.34, 75.01], ["M9", 56.54, 75.01], ["M9", 67.34, 75.01], ["M9", 110.54, 75.01],
    ["M9", 153.74, 75.01], ["M9", 164.54, 75.01], ["M9", 207.74, 75.01], ["M9", 261.74, 75.01],
    ["M9", 304.94, 75.01], ["M9", 315.74, 75.01], ["M9", 358.94, 75.01], ["M9", 412.94, 75.01],
    ["M9", 13.34, 125.01], ["M9", 56.54, 125.01], ["M9", 67.34, 125.01], ["M9", 110.54, 125.01],
    ["M9", 153.74, 125.01], ["M9", 164.54, 125.01], ["M9", 207.74, 125.01], ["M9", 261.74, 125.01],
    ["M9", 304.94, 125.01], ["M9", 315.74, 125.01], ["M9", 358.94, 125.01], ["M9", 412.94, 125.01],
    ["M9", 13.34, 175.01], ["M9", 56.54, 175.01], ["M9", 67.34, 175.01], ["M9", 110.54, 175.01],
    ["M9", 153.74, 175.01], ["M9", 164.54, 175.01], ["M9", 207.74, 175.01], ["M9", 261.74, 175.01],
    ["M9", 304.94, 175.01], ["M9", 315.74, 175.01], ["M9", 358.94, 175.01], ["M9", 412.94, 175.01],
    ["M9", 13.34, 225.01], ["M9", 56.54, 225.01], ["M9", 67.34, 225.01], ["M9", 110.54, 225.01],
    ["M9", 153.74, 225.01], ["M9", 164.54, 225.01], ["M9", 207.74, 225.01], ["M9", 261.74, 225.01],
    ["M9", 304.94, 225.01], ["M9", 315.74, 225.01], ["M9", 358.94, 225.01], ["M9", 412.94, 225.01],
]
sources.VSS = [
    ["M9", 37.54, 50.01], ["M9", 80.74, 50.01], ["M9", 91.54, 50.01], ["M9", 134.74, 50.01],
    ["M9", 188.74, 50.01], ["M9", 231.94, 50.01], ["M9", 242.74, 50.01], ["M9", 285.94, 50.01],
    ["M9", 329.14, 50.01], ["M9", 339.94, 50.01], ["M9", 383.14, 50.01], ["M9", 37.54, 100.01],
    ["M9", 80.74, 100.01], ["M9", 91.54, 100.01], ["M9", 134.74, 100.01], ["M9", 188.74, 100.01],
    ["M9", 231.94, 100.01], ["M9", 242.74, 100.01], ["M9", 285.94, 100.01], ["M9", 329.14, 100.01],
    ["M9", 339.94, 100.01], ["M9", 383.14, 100.01], ["M9", 37.54, 150.01], ["M9", 80.74, 150.01],
    ["M9", 91.54, 150.01], ["M9", 134.74, 150.01], ["M9", 188.74, 150.01], ["M9", 231.94, 150.01],
    ["M9", 242.74, 150.01], ["M9", 285.94, 150.01], ["M9", 329.14, 150.01], ["M9", 339.94, 150.01],
    ["M9", 383.14, 150.01], ["M9", 37.54, 200.01], ["M9", 80.74, 200.01], ["M9", 91.54, 200.01],
    ["M9", 134.74, 200.01], ["M9", 188.74, 200.01], ["M9", 231.94, 200.01], ["M9", 242.74, 200.01],
    ["M9", 285.94, 200.01], ["M9", 329.14, 200.01], ["M9", 339.94, 200.01], ["M9", 383.14, 200.01],
]

# Ports outside the specification's budgets: the scan ports in functional
# timing, where they take the budget of their clock's interface, every port in
# shift, where it takes the scan budget of 3 ns, and the clocks and resets,
# which have a driver only.
[[timing.port]]
name = "scan_in[36]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out[36]"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# stream-table ways and prefetch queue
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# the channel partition, hardened once and placed four times
[[macro]]
name = "grebe_channel"
lef = "build/grebe_channel/layout/results/grebe_channel.lef"
gds = "build/grebe_channel/layout/results/6_final.gds"
lib = { slow = "build/grebe_channel/layout/results/grebe_channel_slow.lib", typical = "build/grebe_channel/layout/results/grebe_channel_typical.lib", fast = "build/grebe_channel/layout/results/grebe_channel_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a synchronizer with asynchronous clear in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["core_reset_pipe[1]"]
reason = "the core's reset, taken into pclk through a two-flop synchronizer so that the APB side refuses accesses while the core is in reset"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_word", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_strobe"]
reason = "the held access, stable while the request is high and read by the core only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the core's held response, stable while the acknowledge is high and passed to the APB outputs only once the synchronized acknowledge has risen"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_araddr[4]", "s_axi_araddr[5]", "s_axi_araddr[6]",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_awaddr[4]", "s_axi_awaddr[5]", "s_axi_awaddr[6]",
         "apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the byte offset within a 128-byte line, the byte offset within a register word and the protection type are ignored, as the interface specification states"

# Channel bits of the completion line address
[[allow]]
what = "constant_output"
names = ["cpl_line[0]", "cpl_line[1]", "cpl_line[34]", "cpl_line[66]"]
reason = "bits 33c+1:33c of cpl_line carry the channel number c, so the bits that are 0 in that number are 0 in every cycle"

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan muxes and chains are added in layout; the RTL has the scan ports with outputs tied low"
