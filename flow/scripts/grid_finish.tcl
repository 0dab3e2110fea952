# Grid after pdngen: M5 to M6 vias and the reserved M6 tracks
source flow/scripts/m6_vias.tcl
source flow/scripts/reserved_tracks.tcl
