# Setup timing of TIMING_SOURCE at the slow corner, in the mode of TIMING_MODE_SDC if given
set stem $::env(TIMING_SOURCE)
set mode [expr {[info exists ::env(TIMING_MODE_SDC)] ? $::env(TIMING_MODE_SDC) : ""}]
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $::env(RESULTS_DIR)/$stem.sdc

# A mode's file adds its case analysis on top of the flow's constraints, as sign-off reads them.
if {$mode ne ""} {
    read_sdc $mode
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[4-6]_} $stem]} {
    set_propagated_clock [all_clocks]
}

# Parasitics as far as the stage has wires: extracted once routed, from the global routes before that
if {[regexp {^(5_[2-9]|5_route|6_)} $stem]} {
    set parasitics extraction
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[regexp {^5_1} $stem]} {
    set parasitics "global routes"
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}

set name ${stem}_timing_slow[expr {$mode eq "" ? "" : "_[file rootname [file tail $mode]]"}]
set report [open $::env(REPORTS_DIR)/$name.txt w]
proc both {channel text} {
    puts $text
    puts $channel $text
}
both $report [format "%s at the slow corner%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stem \
    [expr {$mode eq "" ? "" : " with $mode"}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max]]
both $report [format "hold at the slow corner: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints; parasitics from %s" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] $parasitics]

# Ten worst endpoints: start, end, slack and logic levels (cells between the two registers)
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 9]
both $report [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_cells -quiet -of_objects $pin] ne ""} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[lindex $cells end] ne $cell} {
                lappend cells $cell
            }
        }
    }
    set levels [expr {max([llength $cells] - 2, 0)}]
    both $report [format "%-8.1f %-6d %-60s %s" [get_property $path slack] $levels \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/[string map {timing paths} $name].txt
close $report
