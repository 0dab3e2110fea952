# Scan chain stitching by location, after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The placer has put a buffer on every port. A chain starts behind the scan-in port's buffer and ends in
# front of the scan-out port's buffer, so that the ports keep them.
proc port_buffer {net direction} {
    set found ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            set found $inst
        }
    }
    return $found
}

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return ""
}

# A scan port that the RTL leaves unread or ties off had no buffer to keep, so it gets one beside its pin.
proc new_port_buffer {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name [string map {[ _ ] _} $port_name]_buffer
    set inst [odb::dbInst_create $block $master $name]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        [buffer_pin $inst in] connect [$bterm getNet]
        [buffer_pin $inst out] connect [odb::dbNet_create $block ${name}_net]
    } else {
        # The port leaves its constant net, which may be shared with other ports.
        set old_net [$bterm getNet]
        set outer [odb::dbNet_create $block ${name}_net]
        $bterm disconnect
        $bterm connect $outer
        [buffer_pin $inst out] connect $outer

        # A surviving constant net would still carry the port's name, which
        # reads as a second driver of the port in a written netlist.
        if {![remove_if_dead $old_net] && $old_net ne "NULL" && [$old_net getName] eq $port_name} {
            $old_net rename ${name}_tie
        }
    }
    return $inst
}

proc remove_if_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    return 1
}

proc inst_x {inst} {
    return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
    return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
    return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
    return [expr {[inst_y $a] - [inst_y $b]}]
}

# Scan flops by clock
set scan_flops [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 1
    }
}

# Chains of each clock
# SCAN_CHAINS lists, for each clock, the scan port bits of its chains (clk:0-7, or clk:32-35 pclk:36).
# The flops of one clock are cut into equal strips by x, one chain to a strip. Each chain runs south down
# the west half of its strip and back north up the east half, so both ends lie near its pins on the
# north edge.
set stitched 0
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock_name bits
    lassign [split $bits -] first_bit last_bit
    if {$last_bit eq ""} {
        set last_bit $first_bit
    }
    set chains [expr {$last_bit - $first_bit + 1}]

    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $scan_flops $inst]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] < $chains} {
        utl::error FLW 921 "clock $clock_name has [llength $flops] scan flops for $chains chains"
    }
    set flops [lsort -command by_x $flops]

    # Scan-in ports by x, so that the chain of each strip meets its own pins
    set ports {}
    for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
        lappend ports $bit
    }
    set ports [lsort -command [list apply {{a b} {
        set block [ord::get_db_block]
        set pa [[lindex [[$block findBTerm scan_in\[$a\]] getBPins] 0] getBBox]
        set pb [[lindex [[$block findBTerm scan_in\[$b\]] getBPins] 0] getBBox]
        return [expr {[$pa xMin] - [$pb xMin]}]
    }}] $ports]

    set count [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$chain * $count / $chains}]
        set end [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $start $end]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -decreasing -command by_y [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -command by_y [lrange $strip $half end]]
        set order [concat $down $up]
        set bit [lindex $ports $chain]

        # Scan-in port, then each flop's QN into the next flop's SI
        set previous [port_net scan_in\[$bit\]]
        set buffer [port_buffer $previous in]
        if {$buffer eq ""} {
            set buffer [new_port_buffer scan_in\[$bit\]]
        }
        set previous [[buffer_pin $buffer out] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
                [$inst findITerm QN] connect $previous
            }
        }

        # The last flop takes the place of the tie cell that drove the scan-out port.
        set out_net [port_net scan_out\[$bit\]]
        set buffer [port_buffer $out_net out]
        if {$buffer eq ""} {
            set buffer [new_port_buffer scan_out\[$bit\]]
        }
        set input [buffer_pin $buffer in]
        set old_net [$input getNet]
        if {$old_net ne "NULL"} {
            $input disconnect
        }
        $input connect $previous
        remove_if_dead $old_net

        puts [format "scan chain %d on %s: %d flops, %s to %s" $bit $clock_name [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr stitched [llength $order]
    }
}

if {$stitched != [dict size $scan_flops]} {
    utl::error FLW 922 "stitched $stitched of [dict size $scan_flops] scan flops; some clock has no chains"
}
