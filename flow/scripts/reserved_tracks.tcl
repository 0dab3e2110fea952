# Reserved M6 tracks over the partitions
source $::env(MANUFACTURING_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer $::rule_reserved_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set half_width [expr {round($::rule_reserved_width * $dbu / 2)}]

# Area to hold free
# Every third M6 track stays empty for the buses that the GPU routes across the controller. In the
# partition's own build these blockages hold its router off them, and they are left out of its abstract.
# The top keeps its own router off the same tracks over the whole partition row, from the west edge of the
# die to the east edge and the channels included, with blockages of its own build. The partitions stand
# on a multiple of three tracks, so the top's reserved tracks are theirs.
set die [$block getDieArea]
set x0 [$die xMin]
set x1 [$die xMax]
set y0 [$die yMin]
set y1 [$die yMax]
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "grebe_channel"} {
        set box [$inst getBBox]
        if {!$partitions} {
            set y0 [$box yMin]
            set y1 [$box yMax]
        }
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
        incr partitions
    }
}

set blocked 0
set period [expr {$step * $::rule_reserved_period}]
for {set y $origin} {$y + $half_width <= $y1} {incr y $period} {
    if {$y - $half_width < $y0} {
        continue
    }
    odb::dbObstruction_create $block $layer $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}]
    incr blocked
}
puts "reserved $blocked $::rule_reserved_layer tracks over [expr {$partitions ? "the row of $partitions partitions" : "the partition"}]"
