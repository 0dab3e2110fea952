# PHY output registers at their pins
# The global placer draws each PHY register toward the logic that feeds it, which can leave it up to 190 um
# north of its pin on the south edge, and that wire then eats the port budget. After global placement each
# register that drives a phy_* port, and the buffers and inverters between it and the port, are moved onto
# the pin. Detailed placement makes them legal, and the repair after it buffers their inputs. The scan
# chains are stitched afterwards, so that they follow the registers to where they stand.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend found $iterm
        }
    }
    return $found
}

set moved 0
set registers 0
foreach bterm [$block getBTerms] {
    if {![string match phy_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]

    # back from the port through single-input cells to the register
    set chain {}
    set inst [net_driver [$bterm getNet]]
    while {$inst ne ""} {
        lappend chain $inst
        if {[[$inst getMaster] isBlock]} {
            set chain {}
            break
        }
        if {[[$inst getMaster] isSequential]} {
            incr registers
            break
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            utl::warn FLW 931 "[$bterm getName] is driven through [$inst getName], which is not a buffer or inverter; its register stays where the placer put it"
            set chain {}
            break
        }
        set inst [net_driver [[lindex $inputs 0] getNet]]
    }

    foreach inst $chain {
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        $inst setLocation $x [$core yMin]
        incr moved
    }
}
puts "PHY port registers: $registers registers and [expr {$moved - $registers}] buffers and inverters moved onto their pins"

source flow/scripts/scan_stitch.tcl
