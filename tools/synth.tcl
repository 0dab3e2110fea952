# Synthesis of one level at the slow corner
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RESETS BLACKBOXES FILES...

set started [clock milliseconds]
lassign $argv top out_dir sdc threads resets blackboxes
set sources [lrange $argv 6 end]
file mkdir $out_dir

# Slow-corner libraries, as tools.mk lists them
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}

# Barred cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the later swap to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# Register policy
# Registers keep their names and are never joined, so that the RTL check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets
set_thread_count $threads

# Design
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival once the tree is
# built. A latency of 0 has synthesis count them so, instead of from the clock
# pin ahead of an estimated tree.
set_clock_latency 0 [all_clocks]

# Clock gates
# An instantiated gate whose enable is constant would otherwise be removed.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# High effort took the partition from 71,184 to 66,634 cells and its SLVT
# share from 17.4% to 11.3%, both at the clock, for 43 s instead of 17 s.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results
report_estimate -path_count 2

# Cell figures
# Logic cells leave out buffers and ties, as the size check of sign-off counts them.
set total 0
set logic 0
set registers 0
set macros 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        incr macros
        continue
    }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic
    }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open $out_dir/cells.rpt w]
puts $report "level $top"
puts $report "cells $total"
puts $report "logic_cells $logic"
puts $report "registers $registers"
puts $report "macros_and_blocks $macros"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($total - $macros, 1)}]]
puts $report "threads $threads"
puts $report [format "seconds %.1f" $seconds]
close $report
