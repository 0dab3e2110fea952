# SLVT recovery after the last repair
# The repairs pick SLVT wherever it gains slack, and leave more SLVT cells than the quarter that the
# specification allows. SLVT cells with the most slack go back to LVT, which has the same footprints, so
# the routes stand. Each cell is judged by the slack that the swaps before it have left, and it keeps SLVT
# where less than SLVT_RECOVERY_SLACK would remain.
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        lappend slvt $inst
    }
}
set limit [expr {int($::env(SLVT_SHARE) / 100.0 * $cells)}]

# Worst setup slack at the outputs of a cell
proc cell_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set ranked {}
foreach inst $slvt {
    lappend ranked [list [cell_slack $inst] $inst]
}
set count [llength $slvt]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {$count <= $limit} {
        break
    }
    set inst [lindex $entry 1]
    if {[cell_slack $inst] < $::env(SLVT_RECOVERY_SLACK)} {
        continue
    }
    set lvt [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$lvt eq "NULL"} {
        continue
    }
    $inst swapMaster $lvt
    incr count -1
    incr swapped
}
utl::info FLW 970 [format "SLVT on %d of %d cells (%.1f%%) after %d went back to LVT, against %.0f%%" $count $cells \
    [expr {100.0 * $count / $cells}] $swapped $::env(SLVT_SHARE)]
