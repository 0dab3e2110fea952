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
set width [expr {[[$read_backlog getMaster] getWidth] / double($dbu)}]
set height [expr {[[$read_backlog getMaster] getHeight] / double($dbu)}]
set y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]

place_macro -macro_name [$read_backlog getName] -location [list $core_left $y] -orientation MY -exact
place_macro -macro_name [$write_backlog getName] -location [list [expr {$core_right - $width}] $y] \
    -orientation R0 -exact

foreach inst [list $read_backlog $write_backlog] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
