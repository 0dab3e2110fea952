# Exceptions to the manufacturability rules on RULES_DB, placed or routed
source $::env(MANUFACTURING_RULES)
read_db $::env(RULES_DB)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Shapes of a net's routed wire on one layer, as {xmin ymin xmax ymax} in database units
proc wire_boxes {net layer_name} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getName] eq $layer_name} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# (a) Clock nets above the leaf level on M5 and above
# A leaf net drives the clock pin of a register or a macro; every other clock net belongs to the tree
# from the root to the last buffer level.
set clock_layer [$tech findLayer $::rule_clock_min_layer]
set clock_exceptions 0
if {[$block getMinLayerForClock] < [$clock_layer getRoutingLevel]} {
    puts "rule a: the clock layer range starts below $::rule_clock_min_layer"
    incr clock_exceptions
}
set tree_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
            && ![string match ICG* [$master getName]]} {
            set leaf 1
            break
        }
        if {[$master isBlock] && [$iterm isInputSignal]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        continue
    }
    incr tree_nets
    # Ways into pins on the lower layers are allowed 0.2 um a pin, and at least one micron a net. A via stack
    # with its short jog takes up to about 80 nm of each lower layer, so a net of 20 pins needs over a micron.
    set allowance [expr {max($dbu, round(0.2 * $dbu * [llength [$net getITerms]]))}]
    for {set level 1} {$level < [$clock_layer getRoutingLevel]} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set length 0
        foreach box [wire_boxes $net [$layer getName]] {
            lassign $box x0 y0 x1 y1
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
        if {$length > $allowance} {
            puts "rule a: clock net [$net getName] runs [expr {$length / double($dbu)}] um on [$layer getName]"
            incr clock_exceptions
            break
        }
    }
}

# (b) One site of padding beside every cell with five or more signal pins
set padded [dict create]
foreach name $::rule_padding_masters {
    dict set padded $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler cells have no pins and go into the padding once the routes stand.
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set need [expr {$::rule_padding_sites * $site_width}]
set padding_exceptions 0
set padded_cells 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x0 x1 is_padded name
        if {!$is_padded} {
            continue
        }
        incr padded_cells
        set short 0
        if {$i > 0 && $x0 - [lindex [lindex $cells [expr {$i - 1}]] 1] < $need} {
            set short 1
        }
        if {$i < [llength $cells] - 1 && [lindex [lindex $cells [expr {$i + 1}]] 0] - $x1 < $need} {
            set short 1
        }
        if {$short} {
            incr padding_exceptions
            if {$padding_exceptions <= 10} {
                puts "rule b: $name has less than $::rule_padding_sites site beside it"
            }
        }
    }
}

# (c) Every third M6 track over each partition stays empty
# In the partition that covers its die. At the top it covers the partition row across the whole die,
# channels included, counted from the top's own track origin.
set layer [$tech findLayer $::rule_reserved_layer]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set half [expr {round($::rule_reserved_width * $dbu / 2)}]
set die [$block getDieArea]
set row [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grebe_channel"} {
        set box [$inst getBBox]
        if {!$partitions} {
            lset row 1 [$box yMin]
            lset row 3 [$box yMax]
        }
        lset row 1 [expr {min([lindex $row 1], [$box yMin])}]
        lset row 3 [expr {max([lindex $row 3], [$box yMax])}]
        incr partitions
    }
}
set regions [list [concat $row $track_origin]]

set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Wires on the layer: supply straps and, once routed, signal wires
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
    if {$routed && [$net getSigType] ni {POWER GROUND}} {
        foreach box [wire_boxes $net [$layer getName]] {
            lappend wires [concat $box [$net getName]]
        }
    }
}

set reserved 0
set unblocked 0
set occupied 0
foreach region $regions {
    lassign $region rx0 ry0 rx1 ry1 first_track
    for {set y $first_track} {$y + $half <= $ry1} {incr y [expr {$track_step * $::rule_reserved_period}]} {
        if {$y - $half < $ry0} {
            continue
        }
        incr reserved
        set covered 0
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            if {$bx0 <= $rx0 && $bx1 >= $rx1 && $by0 <= $y - $half && $by1 >= $y + $half} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr unblocked
        }
        foreach wire $wires {
            lassign $wire wx0 wy0 wx1 wy1 net_name
            if {$wy0 < $y + $half && $wy1 > $y - $half && $wx0 < $rx1 && $wx1 > $rx0} {
                incr occupied
                if {$occupied <= 10} {
                    puts "rule c: $net_name has a wire on the reserved track at [expr {$y / double($dbu)}] um"
                }
            }
        }
    }
}
# The handed-over abstract must leave each reserved track open for a wire and its spacing on each side.
set abstract_exceptions 0
if {[info exists ::env(RULES_ABSTRACT)]} {
    set keep_clear [expr {$::rule_reserved_width / 2 + [$layer getSpacing] / double($dbu)}]
    set channel [open $::env(RULES_ABSTRACT) r]
    set on_layer 0
    set rects {}
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "LAYER"} {
            set on_layer [expr {[lindex $words 1] eq $::rule_reserved_layer}]
        } elseif {$on_layer && [lindex $words 0] eq "RECT"} {
            lappend rects [lrange $words 1 4]
        }
    }
    close $channel
    set origin_um [expr {$track_origin / double($dbu)}]
    set period_um [expr {$track_step * $::rule_reserved_period / double($dbu)}]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set first [expr {int(ceil(($y0 - $keep_clear - $origin_um) / $period_um))}]
        for {set k $first} {$origin_um + $k * $period_um - $keep_clear < $y1} {incr k} {
            set y [expr {$origin_um + $k * $period_um}]
            if {$y + $keep_clear > $y0 + 1e-6 && $y - $keep_clear < $y1 - 1e-6} {
                incr abstract_exceptions
            }
        }
    }
    puts [format "rule c in %s: %d %s shapes, %d on a reserved track" [file tail $::env(RULES_ABSTRACT)] \
        [llength $rects] $::rule_reserved_layer $abstract_exceptions]
}
set track_exceptions [expr {$unblocked + $occupied + $abstract_exceptions}]
if {$unblocked} {
    puts "rule c: $unblocked of $reserved reserved tracks have no blockage"
}

# Summary
puts [format "rule a, clock tree above the leaves on %s and up: %d exceptions on %d tree nets%s" \
    $::rule_clock_min_layer $clock_exceptions $tree_nets [expr {$routed ? "" : " (not routed yet)"}]]
puts [format "rule b, one site of padding beside %d-pin cells: %d exceptions on %d cells" \
    $::rule_padding_min_pins $padding_exceptions $padded_cells]
puts [format "rule c, every %d%s %s track over a partition empty: %d exceptions on %d tracks%s" \
    $::rule_reserved_period rd $::rule_reserved_layer $track_exceptions $reserved \
    [expr {$routed ? "" : " (supply straps only, not routed yet)"}]]
if {$clock_exceptions + $padding_exceptions + $track_exceptions} {
    exit 1
}
