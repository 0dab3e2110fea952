# Scan-output gating on the routed top of release 1.0
# Each scan output port gets an AND gate with scan_en in front of its port buffer, so the port reads 0
# while scan_en is low. The gate takes the place of fill cells next to the port buffer, every start cell
# keeps its place, and only the nets whose pins changed are routed again.
source $::env(MANUFACTURING_RULES)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 940 "no cell $::env(ECO_GATE_CELL) in the libraries"
}

# Start places, to count moved cells at the end
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}

# Routing settings of the flow's global routing step
source $::env(FASTROUTE_TCL)
source flow/scripts/route_setup.tcl
global_route -start_incremental

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Nets that carry scan_en
# The walk starts at the port and passes through the buffers of its tree, and a gate takes the net with a
# pin nearest to it.
set scan_en_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net in $scan_en_nets} {
        continue
    }
    lappend scan_en_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set next [[output_iterm [$iterm getInst]] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
}
puts "scan_en: [llength $scan_en_nets] nets"

proc nearest_scan_en_net {x y} {
    global scan_en_nets
    set best ""
    set best_distance ""
    foreach net $scan_en_nets {
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [inst_center [$iterm getInst]]
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Fill cells by row, in x order
proc fill_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

# Fill cells to give way to a gate of the given width, nearest to (x, y)
# The cells must cover exactly the gate's width, so that no gap is left to fill again, and have a fill cell
# on each side, which keeps the gate clear of the padding that rule (b) gives its neighbours. Returns the
# row, the gate's x and the fill cells.
proc fill_run_near {rows x y width} {
    set best ""
    set best_distance ""
    dict for {row_y cells} $rows {
        # Runs of abutting fill cells
        set runs {}
        set run {}
        foreach cell $cells {
            if {[llength $run] && [lindex $run end 1] != [lindex $cell 0]} {
                lappend runs $run
                set run {}
            }
            lappend run $cell
        }
        lappend runs $run
        foreach run $runs {
            for {set first 1} {$first < [llength $run] - 1} {incr first} {
                set gate_x [lindex $run $first 0]
                for {set last $first} {$last < [llength $run] - 1} {incr last} {
                    set covered [expr {[lindex $run $last 1] - $gate_x}]
                    if {$covered >= $width} {
                        break
                    }
                }
                if {$covered != $width || $last >= [llength $run] - 1} {
                    continue
                }
                set distance [expr {abs($gate_x + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $row_y $gate_x [lrange $run $first $last]]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Gates
set rows [fill_rows]
set gates {}
set changed_nets {}
set removed_fill 0
set removed_names {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set port_net [$bterm getNet]
    set driver "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 941 "[$bterm getName] has no port buffer"
    }
    set buffer_input [input_iterm $driver]
    set tail_net [$buffer_input getNet]
    lassign [inst_center $driver] x y

    # Place: the fill cells nearest to the port buffer that fit the gate give way to it
    set run [fill_run_near $rows $x $y [$gate_master getWidth]]
    if {$run eq ""} {
        utl::error FLW 942 "no room for the gate of [$bterm getName]"
    }
    lassign $run row_y gate_x cells
    set orient [[lindex $cells 0 2] getOrient]
    foreach cell $cells {
        lappend removed_names [[lindex $cell 2] getName]
        odb::dbInst_destroy [lindex $cell 2]
        incr removed_fill
    }
    set name scan_out_gate_$bit
    set gate [odb::dbInst_create $block $gate_master $name]
    $gate setOrient $orient
    $gate setLocation $gate_x $row_y
    $gate setPlacementStatus PLACED
    set rows [fill_rows]

    # Connect: tail and scan_en into the gate, the gate into the port buffer
    set gated_net [odb::dbNet_create $block ${name}_out]
    set enable_net [nearest_scan_en_net $gate_x $row_y]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm A] connect $tail_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    lappend gates $gate
    lappend changed_nets $tail_net $gated_net $enable_net
    puts [format "%s: gate at (%.3f, %.3f), %.1f um from %s, enable from %s" [$bterm getName] \
        [expr {$gate_x / double($dbu)}] [expr {$row_y / double($dbu)}] \
        [expr {(abs($gate_x - $x) + abs($row_y - $y)) / double($dbu)}] [$driver getName] [$enable_net getName]]
}
if {[llength $gates] != 37} {
    utl::error FLW 943 "[llength $gates] scan outputs gated, 37 expected"
}
global_connect

# Placement check with every start cell held
# The gates stand on legal sites already. Every other cell is locked while the placer checks them, so
# that nothing else can move.
foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    if {$inst ni $gates} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} {
        $inst setPlacementStatus $status([$inst getName])
    }
}
check_placement -verbose

# Routing of the changed nets
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}

# Every gate covers exactly the fill that it replaced, so no site is left free.
global_connect
check_placement

# Counts
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_place($name)] && [concat [$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
        incr moved
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "FIGURE eco_gates_added [llength $gates]"
puts "FIGURE eco_fill_removed $removed_fill"
puts "fill removed: [lsort $removed_names]"
puts "FIGURE eco_start_cells_moved $moved"
puts "FIGURE eco_nets_routed_again [llength $changed_nets]"
puts "FIGURE eco_unrouted_nets $unrouted"
if {$moved || $unrouted} {
    utl::error FLW 944 "$moved start cells moved, $unrouted nets unrouted"
}
write_db $::env(RESULTS_DIR)/5_route.odb
