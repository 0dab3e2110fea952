# grebe top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The stream-table and prefetch SRAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {phy_* cpl_*}]

# Port budgets count from each clock's mean arrival at the top's registers. The
# flat timing check also times the partitions' registers, so it names the
# reference pins that sign-off's run of the top took, in port_reference.
if {[info exists ::port_reference]} {
    set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set apb [list -clock pclk -reference_pin [get_pins [dict get $::port_reference pclk]]]
} else {
    set core [at_mean_arrival clk]
    set apb [at_mean_arrival pclk]
}

# AXI4 AR and AW
set axi_in [get_ports {s_axi_arvalid s_axi_araddr* s_axi_arid* s_axi_awvalid s_axi_awaddr* s_axi_awid*}]
set_input_delay {*}$core -max 400 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set axi_out [get_ports {s_axi_arready s_axi_awready}]
set_output_delay {*}$core -max 400 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Completions to the data path
set_output_delay {*}$core -max 445 [get_ports cpl_*]
set_output_delay {*}$core -min 0 [get_ports cpl_*]

# PHY commands
set_output_delay {*}$core -max 355 [get_ports phy_*]
set_output_delay {*}$core -min 0 [get_ports phy_*]

# APB4
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_pready apb_prdata* apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan and test
# The flow leaves scan_en and test_mode free, so that scan paths are timed and
# get hold repair beside the functional ones. Both are timed on clk, and their
# paths into pclk flops fall under the crossing bound below. Chains 35 to 0
# shift on clk and chain 36 on pclk, and each chain port takes the budget of
# its clock's interface. Every scan output is gated by scan_en, so in the
# functional mode the outputs are constant and need no exception.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

# Crossings between clk and pclk
# The APB bridge carries each access across with a four-phase handshake. The
# request, acknowledge and held words must reach the far side within one core
# cycle so that the synchronized strobe never overtakes them. Hold between the
# two unrelated clocks has no meaning, so it is cut.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB response outputs
# The bridge gates the core's held response onto the APB outputs only after
# the acknowledge has passed its synchronizer on pclk, so the held word has a
# whole pclk period to reach the pins. That period bounds these paths in
# place of the core-cycle bound above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_ports {apb_pready apb_prdata* apb_pslverr}]

# Asynchronous resets
# rst_n and presetn reach only the asynchronous clears of the reset
# synchronizers. The bound keeps their release within one core cycle of the
# pin. Removal against a clock that the reset does not follow has no meaning,
# so hold is cut.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
