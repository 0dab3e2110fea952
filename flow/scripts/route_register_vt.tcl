# Launching registers of the last setup misses
# The routed repair works on the cells between registers, and the registers keep the threshold voltage that
# synthesis gave them. Where an end still misses setup after it, the registers that launch and capture the
# path take the SLVT cell of their size, whose footprint and pins are the same, so that no wire changes.
# A swap after which hold fails anywhere is taken back.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Ends within 5 ps of a miss count too, so that the routed check does not sit at the edge.
set slack_aim 5
set swapped {}
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_aim] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            if {![regexp {^(SDF|DFF)} $cell] || ![regsub {_ASAP7_75t_(R|L)$} $cell {_ASAP7_75t_SL} faster]} {
                continue
            }
            replace_cell $inst $faster
            if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
                replace_cell $inst $cell
                continue
            }
            lappend swapped [list $inst $cell]
            incr changed
            puts "[get_full_name $inst]: $cell to $faster"
        }
    }
    if {!$changed} {
        break
    }
}

puts [format "registers moved to SLVT after the routed repair: %d; setup WNS %.1f ps, hold WNS %.1f ps" \
    [llength $swapped] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
