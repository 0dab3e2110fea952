# Floorplan and scan targets of CHECK_LEVEL, on CHECK_DB with the settings of CHECK_CONFIG

set level $::env(CHECK_LEVEL)
set placed_db $::env(CHECK_DB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]

set passed 0
set failed 0
proc report {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# Settings of the level's config.mk
# Only plain 'export NAME = value' lines are read, which is how the layout settings are written.
set settings [dict create]
set config [open $::env(CHECK_CONFIG) r]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    if {![dict exists $::settings $name]} {
        puts "FAIL config: $::env(CHECK_CONFIG) does not set $name"
        exit 1
    }
    return [dict get $::settings $name]
}
source [setting MANUFACTURING_RULES]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
    return [format "%.2f %.2f %.2f %.2f" [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

proc macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Utilization at the floorplan
# Cells, taps and macros over the core, on the scan-inserted netlist, as sign-off counts it. The density
# adds the padding of the padded cells and the halos of the macros. One session holds one database, so a
# second session of the same program reads the floorplan and prints the figures.
set halo [lindex [setting MACRO_PLACE_HALO] 0]
if {[info exists ::env(CHECK_FLOORPLAN_FIGURES)]} {
    read_db $floorplan_db
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set tap_area 0.0
    set padding_area 0.0
    set halo_area 0.0
    set unscanned 0
    set padded [dict create]
    foreach name $::rule_padding_masters {
        dict set padded $name 1
    }
    set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        }
        if {[dict exists $padded [$master getName]]} {
            set padding_area [expr {$padding_area + 2 * $::rule_padding_sites * $site_width * [microns [$master getHeight]]}]
        }
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {max([microns [$core xMin]], [microns [$box xMin]] - $halo)}]
            set y0 [expr {max([microns [$core yMin]], [microns [$box yMin]] - $halo)}]
            set x1 [expr {min([microns [$core xMax]], [microns [$box xMax]] + $halo)}]
            set y1 [expr {min([microns [$core yMax]], [microns [$box yMax]] + $halo)}]
            set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0) - $area}]
        }
        # A flop with an asynchronous clear counts as scanned once it has its scan mux.
        if {[regexp {^DFF[HL]QN} [$master getName]] && ![string match *first_stage* [$inst getName]]} {
            incr unscanned
        }
        if {[regexp {^DFFASRHQN} [$master getName]] && ![string match *first_stage* [$inst getName]]
                && [$block findInst [$inst getName]_scan_mux] eq "NULL"} {
            incr unscanned
        }
    }
    puts [format "FIGURES %.2f %.2f %d %.3f %.3f" [expr {100.0 * $cell_area / $core_area}] \
        [expr {100.0 * ($cell_area + $padding_area + $halo_area) / $core_area}] $unscanned \
        [expr {$cell_area - $tap_area}] [expr {$tap_area / $core_area}]]
    exit 0
}

set figures ""
if {[catch {exec env CHECK_FLOORPLAN_FIGURES=1 [info nameofexecutable] -exit [info script] 2>@1} output]} {
    puts $output
}
regexp -line {^FIGURES (\S+) (\S+) (\S+) (\S+) (\S+)$} $output -> utilization density unscanned placed_area tap_share
if {![info exists utilization]} {
    report utilization 0 "the floorplan $floorplan_db could not be read"
} else {
    report scan_swap [expr {$unscanned == 0}] "$unscanned flops left without scan at the floorplan outside synchronizer first stages"
    puts [format "FIGURE utilization_pct %s %.1f" $level $utilization]
    puts [format "FIGURE density_padded_pct %s %.1f" $level $density]
    if {$level eq "grebe_channel"} {
        set target 57.0
        report utilization [expr {abs($utilization - $target) <= 1.0}] \
            [format "%.1f%% at the floorplan against %.0f%% within 1 point, %.1f%% with padding and halos" \
                $utilization $target $density]

        # Core of 2:1 that would give the target: taps keep their share of the core, and the width is a
        # whole number of 0.27 um steps so that the height stays on the row grid.
        set needed [expr {$placed_area / ($target / 100.0 - $tap_share)}]
        set steps [expr {round(sqrt($needed / 2.0) / 0.27)}]
        puts [format "INFO core for %.0f%%: %.2f x %.2f um (%d steps of 0.27 um)" $target \
            [expr {0.27 * $steps}] [expr {0.54 * $steps}] $steps]
    } else {
        puts [format "INFO utilization: %.1f%% at the floorplan, %.1f%% with padding and halos" $utilization $density]
    }
}

# Placed design
read_db $placed_db
set block [ord::get_db_block]
set tech [$block getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers
set top_layer [expr {$level eq "grebe_channel" ? "M6" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
report routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer && [$block getMaxRoutingLayer] == $top_level}] \
    "signals up to [setting MAX_ROUTING_LAYER] in the settings and [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] in the database, against $top_layer"
set clock_level [[$tech findLayer $::rule_clock_min_layer] getRoutingLevel]
report clock_layers [expr {[$block getMinLayerForClock] == $clock_level}] \
    "clock tree from [[$tech findRoutingLayer [$block getMinLayerForClock]] getName], against $::rule_clock_min_layer"

# Threshold voltages
# SLVT may take at most a quarter of the placed cells, taps and fill aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
}
report slvt [expr {$slvt <= 0.25 * $cells}] [format "%d of %d placed cells (%.1f%%) are SLVT, against at most 25%%" \
    $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]

# Keep-outs
# No row and no cell may enter a macro's halo.
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo * [$block getDbUnitsPerMicron])}]
    set y0 [expr {[$box yMin] - round($halo * [$block getDbUnitsPerMicron])}]
    set x1 [expr {[$box xMax] + round($halo * [$block getDbUnitsPerMicron])}]
    set y1 [expr {[$box yMax] + round($halo * [$block getDbUnitsPerMicron])}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr intruders
        }
    }
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
            incr intruders
        }
    }
}
report halos [expr {$intruders == 0}] "$intruders rows or cells inside the ${halo} um halos of [llength [macros *]] macros"

# Pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        return ""
    }
    return [[lindex [$bterm getBPins] 0] getBBox]
}

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return inside
}

set sides {phy_* south * north}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box [$bterm getName]]
    set edge [expr {$box eq "" ? "unplaced" : [edge_of $box]}]
    foreach {pattern side} $sides {
        if {[string match $pattern [$bterm getName]]} {
            break
        }
    }
    incr counted
    if {$edge ne $side} {
        lappend wrong "[$bterm getName] on $edge"
    }
}
report pin_sides [expr {![llength $wrong]}] \
    "[expr {$counted - [llength $wrong]}] of $counted pins on their edge (PHY south, the rest north)[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}]"

# The clock pin sits at the middle of the north edge.
set clock_box [pin_box clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
report clock_pin [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle) <= [$block getDbUnitsPerMicron]}] \
    [format "clk at %.2f um, the middle of the north edge at %.2f um" \
        [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] [microns $middle]]

# Macros
# Each backlog SRAM may stand up to one M5 pitch in from its core edge, where channel_macros.tcl puts an M5
# track just outside its pins, and up to one M4 pitch below the north edge.
if {$level eq "grebe_channel"} {
    set tolerance [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
    set west [macros *read_backlog*]
    set east [macros *write_backlog*]
    set ok [expr {[llength $west] == 1 && [llength $east] == 1}]
    if {$ok} {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"
                      && [$west_box xMin] - [$core xMin] >= 0 && [$west_box xMin] - [$core xMin] < $tolerance
                      && [$core xMax] - [$east_box xMax] >= 0 && [$core xMax] - [$east_box xMax] < $tolerance
                      && [$core yMax] - [$west_box yMax] <= $tolerance
                      && [$core yMax] - [$east_box yMax] <= $tolerance}]
        set detail "read backlog [$west getOrient] at [box_text $west_box], write backlog [$east getOrient] at [box_text $east_box], core [box_text $core]"
    } else {
        set detail "found [llength $west] read and [llength $east] write backlog SRAMs"
    }
    report macros $ok "$detail; the west one mirrored, both flush with the north corners"
} else {
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros u_channel*]]
    set ok [expr {[llength $partitions] == 4}]
    set channels {}
    set orients {}
    set bottoms {}
    for {set i 0} {$i < [llength $partitions]} {incr i} {
        set inst [lindex $partitions $i]
        lappend orients [$inst getOrient]
        lappend bottoms [microns [[$inst getBBox] yMin]]
        if {$i > 0} {
            lappend channels [format %.2f [microns [expr {[[$inst getBBox] xMin] - [[[lindex $partitions [expr {$i - 1}]] getBBox] xMax]}]]]
        }
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
    report partitions [expr {$ok && [llength [lsort -unique $orients]] == 1 && [llength [lsort -unique $bottoms]] == 1
                             && [lindex $bottoms 0] - [microns [$core yMin]] < 10.0}] \
        "[llength $partitions] partitions abreast at y [lsort -unique $bottoms] um, within 10 um of the core's south edge, orientations [lsort -unique $orients]"
    puts [format "FIGURE channel_width_max_um %s %.2f" $level $widest]
    report channels [expr {$ok && $widest <= 10.0 && [lindex [lsort -real $channels] 0] > 0}] \
        "channels of $channels um between partitions, against at most 10 um"

    # The stream-table SRAMs face each other: way 0 mirrored on the west, way 1 upright on the east.
    set way0 [macros *stream_way0*]
    set way1 [macros *stream_way1*]
    set queue [macros *prefetch_queue*]
    set ok [expr {[llength $way0] == 1 && [llength $way1] == 1 && [llength $queue] == 1}]
    if {$ok} {
        set ok [expr {[$way0 getOrient] eq "MY" && [$way1 getOrient] eq "R0"
                      && [[$way0 getBBox] xMax] < [[$way1 getBBox] xMin]
                      && [[$way0 getBBox] yMin] == [[$way1 getBBox] yMin]}]
        set detail "way 0 [$way0 getOrient] at [box_text [$way0 getBBox]], way 1 [$way1 getOrient] at [box_text [$way1 getBBox]], prefetch queue [$queue getOrient] at [box_text [$queue getBBox]]"
    } else {
        set detail "found [llength $way0], [llength $way1] and [llength $queue] stream-table and prefetch SRAMs"
    }
    report macros $ok $detail

    # Each PHY port lies directly below the partition pin that drives it.
    set misplaced {}
    set checked 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(phy_[a-z_]+)(?:\[([0-9]+)\])?$} [$bterm getName] -> port bit]} {
            continue
        }
        set width [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] "$port\\\[*"]]
        set width [expr {max($width, 1)}]
        set per_channel [expr {$width / 4}]
        if {$bit eq ""} {
            set bit 0
        }
        set channel [expr {$bit / $per_channel}]
        set inner [expr {$per_channel == 1 ? $port : "$port\[[expr {$bit % $per_channel}]\]"}]
        set iterm [[$block findInst u_channel$channel] findITerm $inner]
        set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        set port_box [pin_box [$bterm getName]]
        incr checked
        if {([$port_box xMin] + [$port_box xMax]) / 2 != $pin_x} {
            lappend misplaced [$bterm getName]
        }
    }
    report phy_ports [expr {$checked > 0 && ![llength $misplaced]}] \
        "[expr {$checked - [llength $misplaced]}] of $checked PHY ports directly below their partition pins[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"
}

# Scan chains
# Each chain is traced from its scan-in port through the SI pins to its scan-out port. Placement may have
# put buffers or inverters into the scan path, so the trace passes through them, and through the top's
# scan_en gates in front of its scan-out ports.
proc repeater_outputs {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
                && ![regexp {^scan_out_[0-9]+_gate$} [$inst getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $nets
}

proc scan_fanout {net} {
    set reached [list $net]
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach current $frontier {
            foreach next [repeater_outputs $current] {
                if {$next ni $reached} {
                    lappend reached $next
                    lappend next_frontier $next
                }
            }
        }
        set frontier $next_frontier
    }
    return $reached
}

# A flop with an asynchronous clear takes its chain at B1 of the scan mux in front of it.
proc next_scan_flop {net} {
    set found {}
    foreach reached [scan_fanout $net] {
        foreach iterm [$reached getITerms] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {$pin eq "B1" && [string match *_scan_mux [$inst getName]]} {
                set flop [[ord::get_db_block] findInst [string range [$inst getName] 0 end-9]]
                if {$flop ne "NULL"} {
                    lappend found $flop
                }
            }
        }
    }
    return $found
}

set expected [dict create]
foreach spec [setting SCAN_CHAINS] {
    lassign [split $spec :] clock bits
    lassign [split $bits -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
        dict set expected $bit $clock
    }
}
set lengths [dict create]
set problems {}
set in_chains 0
dict for {bit clock} $expected {
    set net [[$block findBTerm scan_in\[$bit\]] getNet]
    set length 0
    set last ""
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [next_scan_flop $net]
        if {[llength $next] != 1 || [dict exists $seen $next]} {
            if {[llength $next] > 1} {
                lappend problems "chain $bit forks after [expr {$last eq "" ? "its port" : [$last getName]}]"
            }
            break
        }
        dict set seen $next 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set out_net [[$block findBTerm scan_out\[$bit\]] getNet]
    if {$last eq "" || $out_net eq "NULL" || $out_net ni [scan_fanout [[$last findITerm QN] getNet]]} {
        lappend problems "chain $bit does not reach scan_out\[$bit\]"
    } elseif {[string match *first_stage* [$last getName]]} {
        lappend problems "chain $bit ends on synchronizer stage [$last getName]"
    }
    foreach inst [dict keys $seen] {
        if {[string match *first_stage* [$inst getName]]} {
            lappend problems "chain $bit holds synchronizer stage [$inst getName]"
        }
    }
    dict lappend lengths $clock $length
    incr in_chains $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]
            || [$block findInst [$inst getName]_scan_mux] ne "NULL"} {
        incr scan_flops
    }
}
if {$in_chains != $scan_flops} {
    lappend problems "$in_chains of $scan_flops scan flops are on a chain"
}
set balance {}
dict for {clock counts} $lengths {
    set sorted [lsort -integer $counts]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        lappend problems "chains on $clock differ by more than one flop"
    }
    lappend balance "[llength $counts] on $clock of [lindex $sorted 0] to [lindex $sorted end] flops"
}
report scan_chains [expr {![llength $problems]}] "[join $balance {, }][expr {[llength $problems] ? "; [lrange $problems 0 3]" : ""}]"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
