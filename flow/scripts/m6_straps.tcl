# Single-track M6 straps of the core grid, off the reserved tracks
source $::env(MANUFACTURING_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[$block getTech] findLayer $::rule_reserved_layer]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] track_origin track_count track_pitch
set track_origin [expr {$track_origin / double($dbu)}]
set track_pitch [expr {$track_pitch / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_reserved [expr {int(ceil(($core_bottom - $track_origin) / ($track_pitch * $::rule_reserved_period)))
                          * $::rule_reserved_period}]

# Track n is reserved when n is a multiple of the rule's period. Each power pair takes the two free tracks
# after a reserved one, VDD first, and the pairs repeat every 14 periods (2.688 um). A wide M6 strap would
# need more spacing than the gap between reserved tracks leaves.
set vdd_centre [expr {$track_origin + ($first_reserved + 1) * $track_pitch}]

# pdngen measures a strap's offset to its centre line.
add_pdn_stripe -grid core -layer $::rule_reserved_layer -width $::rule_reserved_width \
    -spacing [expr {$track_pitch - $::rule_reserved_width}] \
    -pitch [expr {14 * $::rule_reserved_period * $track_pitch}] -offset [expr {$vdd_centre - $core_bottom}]
