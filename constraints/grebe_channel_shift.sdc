# grebe_channel, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds scan_en and test_mode at 1 for its whole length, so only scan paths are timed through the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

set shift [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$shift -max 3000 [get_ports scan_in*]
set_input_delay {*}$shift -min 0 [get_ports scan_in*]
set_output_delay {*}$shift -max 3000 [get_ports scan_out*]
set_output_delay {*}$shift -min 0 [get_ports scan_out*]

# Functional ports
# They carry nothing during shift, but the flops behind them still toggle, so
# they take the scan budget and stay timed.
set functional_in [get_ports {rst_n req_* ord_* cfg_*}]
set_input_delay {*}$shift -max 3000 $functional_in
set_input_delay {*}$shift -min 0 $functional_in
set functional_out [get_ports {crd_* cpl_* sts_* phy_*}]
set_output_delay {*}$shift -max 3000 $functional_out
set_output_delay {*}$shift -min 0 $functional_out
