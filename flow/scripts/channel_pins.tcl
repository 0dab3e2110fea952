# Partition pins by interface: PHY commands south, everything else north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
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

# M5 track nearest to x
proc m5_track {x} {
    set offset 0.012
    set pitch 0.048
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

# North edge between the two SRAMs
set north_left $die_left
set north_right $die_right
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$left < ($die_left + $die_right) / 2} {
        set north_left [expr {max($north_left, $right + $halo)}]
    } else {
        set north_right [expr {min($north_right, $left - $halo)}]
    }
}
set centre [m5_track [expr {($north_left + $north_right) / 2}]]

# The clock pin sits at the centre of the north edge, where the top's tree ends.
place_pin -pin_name clk -layer $pin_layer -location [list $centre $die_top] -force_to_die_boundary

# One scan pair for each chain, spread along the north edge over the strip that the chain covers
set chains [llength [ports_matching {scan_in*}]]
set strip [expr {($north_right - $north_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$north_left + ($chain + 0.5) * $strip}]
    place_pin -pin_name scan_in\[$chain\] -layer $pin_layer \
        -location [list [m5_track [expr {$x - 0.48}]] $die_top] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $pin_layer \
        -location [list [m5_track [expr {$x + 0.48}]] $die_top] -force_to_die_boundary
}

# North interfaces
# Configuration takes the west half. Requests, credits, the broadcast, completions and status take the east
# half, in that order from the clock pin outwards.
proc constrain_span {edge from to groups} {
    set total 0
    foreach group $groups {
        set count([lindex $group 0]) [llength [ports_matching [lindex $group 1]]]
        if {!$count([lindex $group 0])} {
            utl::error FLW 902 "no ports match [lindex $group 1]"
        }
        incr total $count([lindex $group 0])
    }
    set start $from
    foreach group $groups {
        set name [lindex $group 0]
        set end [expr {$start + ($to - $from) * $count($name) / double($total)}]
        set region [format "%s:%.3f-%.3f" $edge [expr {min($start, $end)}] [expr {max($start, $end)}]]
        set_io_pin_constraint -pin_names [ports_matching [lindex $group 1]] -region $region
        puts "pins $name: $count($name) on $region"
        set start $end
    }
}
set gap 1.0
constrain_span top [expr {$centre - $gap}] $north_left {{configuration cfg_*}}
constrain_span top [expr {$centre + $gap}] $north_right {
    {control {rst_n scan_en test_mode}}
    {requests req_*}
    {credits crd_*}
    {broadcast ord_*}
    {completions cpl_*}
    {status sts_*}
}

# PHY commands along the middle of the south edge, below the output registers
set south_margin [expr {($die_right - $die_left) / 6}]
constrain_span bottom [expr {$die_left + $south_margin}] [expr {$die_right - $south_margin}] {
    {row_commands phy_row_*}
    {column_commands phy_col_*}
}

# Every port must belong to an interface above.
set placed [ports_matching {clk scan_in* scan_out* cfg_* rst_n scan_en test_mode req_* crd_* ord_* cpl_* sts_* phy_*}]
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        utl::error FLW 903 "port [$bterm getName] belongs to no interface of the pin plan"
    }
}

place_pins -hor_layers M4 -ver_layers $pin_layer
