# Partition power grid, whose M7 straps are the partition's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, then M5, M6 and M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# VDD and VSS straps on M5 stand half a pitch apart. Each strap meets every rail of its net with a via stack,
# so a close pair would cost one column of gcells the M3 and M4 tracks of both.
# The first VDD strap lies 0.81 um in from the west core edge, which puts a VDD strap 0.58 um inside the
# write backlog's pin edge. With that strap 0.34 um inside, the router reached one pin from an M5 track
# further in, whose via touched the register file's own VDD stripe on M4 (three router violations).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {5.4 / 2 - 0.12}] -pitch 5.4 -offset 0.81

# The pattern leaves the rows east of the last VSS strap 5.13 um of rail to it, against at most 3.51 um at
# every other edge, and the partition's worst VSS drop sat there (1.03% in the sign-off of layout run 29,
# under the east SRAM). One more VSS strap 0.57 um inside the east edge, on the same M5 tracks as the
# others, shortens that run to 0.57 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -nets VSS -offset 94.47 -pitch 5.4 -number_of_straps 1
source flow/scripts/m6_straps.tcl

add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.27
add_pdn_connect -grid core -layers {M1 M2}

# One cut a level, on the M3 and M4 tracks, so that each stack takes one track of each layer in its column.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1 -ongrid {M3 M4}

# flow/scripts/m6_vias.tcl joins M5 to M6 after pdngen.

# The deck's V6 spacing needs a wider cut pitch than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# Register files: their M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
