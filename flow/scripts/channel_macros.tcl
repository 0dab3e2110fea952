# Backlog SRAMs in the north corners of the partition
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# The register file's pins sit at M4 pitch from its origin, so its origin stays on the M4 track grid.
set m4_pitch 0.048

proc find_sram {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one SRAM matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# The pins of the register file lie on its west edge. The west copy is mirrored so that both face the window.
set read_backlog [find_sram *read_backlog*]
set write_backlog [find_sram *write_backlog*]
set master [$read_backlog getMaster]
set width [$master getWidth]
set height [expr {[$master getHeight] / double($dbu)}]
set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]

# Pin access
# Each M4 pin ends 24 nm short of one of the macro's own VDD or VSS stripes. A via to M5 whose M4
# enclosure reaches past the pin's inner end breaks the spacing to that stripe, and the router then grows
# the minimum-area patch into the macro as well. Each SRAM therefore moves in from its core edge, by less
# than one M5 pitch, until an M5 track lies just outside its pin edge, so that the via's M4 enclosure
# covers only the outer half of each pin.
set tech [$block getTech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_pitch
foreach box [[$tech findVia VIA45] getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
        set enclosure_half [expr {[$box getDX] / 2}]
    }
}
set pin_width [[lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0] getDX]
set via_outside [expr {$enclosure_half - $pin_width / 2}]

set west_edge [expr {round($core_left * $dbu) + $width}]
set west_shift [expr {($track_origin - $west_edge - $via_outside) % $track_pitch}]
set east_edge [expr {round($core_right * $dbu) - $width}]
set east_shift [expr {($east_edge - $via_outside - $track_origin) % $track_pitch}]
puts [format "SRAM pin edges moved in by %.3f um (west) and %.3f um (east) to put the M5 vias %.3f um outside them" \
    [expr {$west_shift / double($dbu)}] [expr {$east_shift / double($dbu)}] [expr {$via_outside / double($dbu)}]]

place_macro -macro_name [$read_backlog getName] -location [list [expr {$core_left + $west_shift / double($dbu)}] $y] \
    -orientation MY -exact
place_macro -macro_name [$write_backlog getName] \
    -location [list [expr {($east_edge - $east_shift) / double($dbu)}] $y] -orientation R0 -exact

foreach inst [list $read_backlog $write_backlog] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
