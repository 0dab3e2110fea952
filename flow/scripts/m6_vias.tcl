# M5 to M6 vias under the single-track M6 straps
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set via [$tech findVia VIA56]
# pdngen finds no via that fits where a 0.12 um M5 strap crosses a 0.032 um M6 strap, because the kit's
# via extends along M5 beyond the crossing. We add the kit's plain via ourselves, two cuts per crossing.
set cut_offset [expr {round(0.030 * $dbu)}]
set narrow [expr {round(0.032 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set m5 {}
    set m6 {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        switch -- [[$box getTechLayer] getName] {
            M5 {lappend m5 $box}
            M6 {
                if {[$box getDY] == $narrow} {
                    lappend m6 $box
                }
            }
        }
    }
    set added 0
    foreach strap $m6 {
        set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        foreach column $m5 {
            if {[$column xMin] < [$strap xMin] || [$column xMax] > [$strap xMax]
                || [$column yMin] > $y || [$column yMax] < $y} {
                continue
            }
            set x [expr {([$column xMin] + [$column xMax]) / 2}]
            foreach dx [list -$cut_offset $cut_offset] {
                odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
                incr added
            }
        }
    }
    puts "M5 to M6 vias on $net_name: $added"
}
