# Top pins by interface: PHY ports south below each partition, everything else north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Pins on the north and south edges are on M5, the layer that runs across them.
set pin_layer M5

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc m5_track {x} {
    set offset 0.012
    set pitch 0.048
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc span {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# PHY ports
# Bit b of a port that carries w bits for each channel belongs to channel b / w, and its pin is placed on
# the same M5 track as the partition's pin, straight below it.
set phy_ports [ports_matching phy_*]
foreach name $phy_ports {
    regexp {^([a-z_]+)(?:\[([0-9]+)\])?$} $name -> port bit
    set width [llength [ports_matching [list "$port\\\[*"]]]
    set per_channel [expr {max($width, 1) / 4}]
    set bit [expr {$bit eq "" ? 0 : $bit}]
    set channel [expr {$bit / $per_channel}]
    set inner [expr {$per_channel == 1 ? $port : "$port\[[expr {$bit % $per_channel}]\]"}]
    set iterm [[$block findInst u_channel$channel] findITerm $inner]
    if {$iterm eq "NULL"} {
        utl::error FLW 950 "u_channel$channel has no pin $inner for $name"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_bottom] -force_to_die_boundary
}
puts "pins PHY: [llength $phy_ports] below their partition pins"

# North edge
# The clock pin sits in the middle, where the tree starts, with the reset and test-mode inputs beside it,
# which fan out to all four partitions. Over each partition its completion slice and its scan ports leave
# the band. The AXI channels flank the clock pin, the APB port takes the west end and the top's own scan
# ports the east end. No pin lies above an SRAM.
set centre [m5_track [expr {($die_left + $die_right) / 2}]]
place_pin -pin_name clk -layer $pin_layer -location [list $centre $die_top] -force_to_die_boundary

set spans {}
for {set channel 0} {$channel < 4} {incr channel} {
    lappend spans [span [$block findInst u_channel$channel]]
}
proc half {spans channel side} {
    lassign [lindex $spans $channel] left right
    set middle [expr {($left + $right) / 2}]
    return [expr {$side eq "west" ? [list $left $middle] : [list $middle $right]}]
}

# Completion and scan ports of one channel
proc channel_slice {channel} {
    set names {}
    foreach {port width} {cpl_valid 1 cpl_write 1 cpl_prefetch 1 cpl_last 1 cpl_beat 2 cpl_id 10 cpl_line 33
                          scan_in 8 scan_out 8} {
        for {set bit [expr {$channel * $width}]} {$bit < ($channel + 1) * $width} {incr bit} {
            lappend names "$port\[$bit\]"
        }
    }
    return $names
}

proc top_scan_ports {} {
    set names {}
    for {set bit 32} {$bit <= 36} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    return $names
}

set gap 1.0
set control_width 2.0
set groups [list \
    apb [ports_matching {apb_* pclk presetn}] [half $spans 0 west] \
    channel0 [channel_slice 0] [half $spans 0 east] \
    channel1 [channel_slice 1] [half $spans 1 west] \
    read_requests [ports_matching s_axi_ar*] [list [lindex [half $spans 1 east] 0] [expr {$centre - $gap}]] \
    control [ports_matching {rst_n scan_en test_mode}] [list [expr {$centre + $gap}] [expr {$centre + $gap + $control_width}]] \
    write_requests [ports_matching s_axi_aw*] [list [expr {$centre + $gap + $control_width}] [lindex [half $spans 2 west] 1]] \
    channel2 [channel_slice 2] [half $spans 2 east] \
    channel3 [channel_slice 3] [half $spans 3 west] \
    test [top_scan_ports] [half $spans 3 east]]
set grouped [list clk {*}$phy_ports]
foreach {name pins range} $groups {
    if {![llength $pins]} {
        utl::error FLW 951 "no ports for the $name group"
    }
    lassign $range from to
    set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $from $to]
    puts [format "pins %s: %d on top:%.3f-%.3f" $name [llength $pins] $from $to]
    lappend grouped {*}$pins
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        utl::error FLW 952 "port [$bterm getName] belongs to no interface of the pin plan"
    }
}

set excluded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lassign [span $inst] left right
        lappend excluded -exclude [format "top:%.3f-%.3f" [expr {$left - $halo}] [expr {$right + $halo}]]
    }
}
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$excluded
