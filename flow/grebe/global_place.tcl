# Scan chains of the top, then a scan_en gate on each of their outputs
source flow/scripts/scan_stitch.tcl

# The RTL gates every scan output with scan_en, but the tails of the top's own chains are constants until
# the stitch above, so synthesis has removed their gates. Each chain gets its gate back between its last
# flop and its port buffer, so that the port reads 0 while scan_en is low.
set scan_en_buffer [port_buffer [port_net scan_en] in]
if {$scan_en_buffer eq ""} {
    utl::error FLW 924 "scan_en has no port buffer to take the gates' enable from"
}
set scan_en_net [[buffer_pin $scan_en_buffer out] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

foreach spec $::env(SCAN_CHAINS) {
    lassign [split [lindex [split $spec :] 1] -] first_bit last_bit
    if {$last_bit eq ""} {
        set last_bit $first_bit
    }
    for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
        set buffer [port_buffer [port_net scan_out\[$bit\]] out]
        set input [buffer_pin $buffer in]
        set tail [$input getNet]

        set gate [odb::dbInst_create $block $gate_master scan_out_${bit}_gate]
        set gated [odb::dbNet_create $block scan_out_${bit}_gated]
        $input disconnect
        $input connect $gated
        [$gate findITerm A] connect $tail
        [$gate findITerm B] connect $scan_en_net
        [$gate findITerm Y] connect $gated
        $gate setLocation {*}[$buffer getLocation]
        $gate setPlacementStatus PLACED
        puts "scan_out\[$bit\]: [$tail getName] gated with [$scan_en_net getName] in front of [$buffer getName]"
    }
}
