# Scan flop swap after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

# Swap by master and size
# ASAP7's scan flops have only QN, like the DFFHQN flops that synthesis maps to, so each swap keeps the
# function and the chains invert. The first stage of every synchronizer stays a plain flop. Flops with an
# asynchronous set or reset have no scan twin and stay out of the chains too.
set swapped 0
set synchronizers 0
set asynchronous {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQN} $master_name]} {
        lappend asynchronous [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
        if {[regexp {^DFF[HL]Qx} $master_name]} {
            utl::error FLW 911 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    if {[string match *first_stage* [$inst getName]]} {
        incr synchronizers
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 912 "no scan twin SDF${edge}x${size}_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
}

puts "scan swap: $swapped flops swapped, $synchronizers synchronizer first stages and\
      [llength $asynchronous] flops with asynchronous reset left unscanned"
foreach name $asynchronous {
    puts "  unscanned, asynchronous reset: $name"
}
