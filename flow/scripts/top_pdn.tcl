# Top power grid, whose M9 straps are the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 to M7 straps in the band, and M8 and M9 straps over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
source flow/scripts/m6_straps.tcl
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# flow/scripts/m6_vias.tcl joins M5 to M6 after pdngen.

# The deck's V6 and V8 spacings need wider cut pitches than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files: their M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: the M8 straps land on their M7 supply pins.
define_pdn_grid -name partition -macro -cells grebe_channel -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid partition -layers {M7 M8}
