# Register tree of the top against the partitions, then the repair behind the tree
# The tree builder evens the partitions' flops with the top's registers by the insertion delay of their
# views at the fast corner, about 180 ps. At the slow corner that delay grows to about 325 ps and the top's
# own tree less, so there the partitions' flops ran 41 ps after the top's registers, and their outputs to
# the top's scan ports missed the port budget by up to 14 ps. A buffer ahead of the register tree's trunk
# moves every top register and SRAM about 30 ps later at the slow corner and 16 ps at the fast one, which
# leaves the mean arrivals of the two within about 17 ps of each other at both corners.
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Number of partition clock pins below a cell of the tree, through its buffers and inverters
proc partitions_below {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            incr count [partitions_below [$load getInst]]
        }
    }
    return $count
}

# Trunk pins
# The tree builder may split the port's net into several branches, and the partitions' leaf buffers may
# share a net with register branches. The walk follows the buffers that lead to a partition, stops at a
# buffer that drives a partition directly, and takes every other load on the way as a trunk pin of the
# register tree.
set trunks [dict create]
set leaves 0
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set below [partitions_below $inst]
        if {$below == 0} {
            dict lappend trunks [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[[$inst getMaster] isBlock]} {
            incr leaves
        } else {
            set drives_partition 0
            foreach load [[output_net $inst] getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
                    set drives_partition 1
                }
            }
            if {$drives_partition} {
                incr leaves $below
            } else {
                lappend pending [output_net $inst]
            }
        }
    }
}
if {$leaves != 4} {
    utl::error FLW 990 "the walk from the clock port reached $leaves partition clock pins, not 4"
}
if {![dict size $trunks]} {
    utl::error FLW 991 "the clock tree has no register branch beside the partitions"
}

# One delay buffer on each net that carries trunk pins
set index 0
dict for {net_name pins} $trunks {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pins] \
        -buffer_name clkbuf_register_delay_$index -net_name clknet_register_delay_$index]
    foreach iterm [$delay getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setSigType CLOCK
        }
    }
    puts "register tree behind [$delay getName] on [llength $pins] trunk pins of $net_name"
    incr index
}

source flow/scripts/cts_repair.tcl
