# grebe_channel, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The backlog SRAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports phy_*]

# Partition port budgets
#
# Every partition port is captured or driven by a flop next to its pin. Each
# budget is the top's share of the 888.9 ps cycle less 27 ps of uncertainty,
# taken from the top's timing between its flops and the partition pins at its
# first placement (ideal clocks, the partition's placed view). What is left
# over on each boundary is shared between the skew allowed across the
# hierarchy and the partition's margin. The budgets count from the
# partition's mean clock arrival.
#
#   inputs from the top     328 ps from the top's flop to the pin (req_valid
#                           of channel 3, the worst)
#                         +  72 ps for skew
#                         = 400 ps, which leaves 462 ps inside, against the
#                           413 ps that the placed partition needs
#   outputs to the top      341 ps from the pin to the top's flop, setup
#                           included (sts_write_mode, the worst)
#                         + 119 ps for skew
#                         = 460 ps, which leaves 402 ps inside, against the
#                           319 ps that the placed partition needs
#   outputs to the PHY      355 ps required at the top's phy_* ports
#                         + 103 ps for the top's port buffer and wire
#                         + 122 ps for skew
#                         = 580 ps, which leaves 282 ps inside, against the
#                           226 ps that the placed partition needs
set outside [at_mean_arrival clk]

# Requests, retirement broadcast, configuration and reset from the top
set from_top [get_ports {rst_n req_* ord_* cfg_*}]
set_input_delay {*}$outside -max 400 $from_top
set_input_delay {*}$outside -min 0 $from_top

# Credits, completions and status to the top
set to_top [get_ports {crd_* cpl_* sts_*}]
set_output_delay {*}$outside -max 460 $to_top
set_output_delay {*}$outside -min 0 $to_top

# PHY commands
set to_phy [get_ports phy_*]
set_output_delay {*}$outside -max 580 $to_phy
set_output_delay {*}$outside -min 0 $to_phy

# Scan and test
# The flow leaves scan_en and test_mode free, so that scan paths are timed and
# get hold repair beside the functional ones. They come from the top's pins
# through its buffer tree and take the budget of the other inputs from the top.
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 460 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
