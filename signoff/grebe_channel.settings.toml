# Grebe-MSC channel partition: settings that every release of the partition shares

# Time-outs at three times the default. The timing audit of the slow functional session runs on one
# thread and took just under the default 60 minutes on the partition in run 33 and over it in run 34,
# so the check failed there as not run. The longer time-out changes no bar.
patience = 3

# Port budgets, derived in constraints/grebe_channel.sdc from the top's
# flop-to-pin timing. Every port is captured or driven by a flop next to its
# pin. In shift every port takes the scan budget of 3 ns.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_*"
output_ns = [0.0, 0.580]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ord_*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.400]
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
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "crd_*"
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# read and write backlogs
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan muxes and chains are added in layout; the RTL has the scan ports with outputs tied low"

# Coverage exclusions
[[coverage.exclude]]
module = "grebe_channel_refresh"
text = ["default: begin"]
reason = "the refresh state is an enumeration of five states, assigned only at reset and by the arms of the case, so no input reaches the default arm of that full case"

# The partition's reset comes synchronized from the top, which holds it inactive in
# test mode, so test_mode has no load here. The port stays so that every partition
# pin of the plan is present for integration.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top holds the partition's synchronized reset inactive in test mode, so the partition itself reads no test_mode"
