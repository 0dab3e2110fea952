# Flat timing and clock skew of the top with its four partition copies, one corner and one mode a session

proc fail {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

set started [clock seconds]
proc progress {step} {
    set memory ?
    catch {regexp {VmRSS:\s+(\d+)} [exec cat /proc/[pid]/status] -> memory}
    puts [format "INFO %s after %d s, %s kB" $step [expr {[clock seconds] - $::started}] $memory]
}

proc part_of {name} {
    if {[regexp {^(u_channel[0-3])/} $name -> copy]} {
        return $copy
    }
    return top
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_SDC FLAT_REFERENCE_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set report_dir [expr {[info exists ::env(FLAT_REPORT_DIR)] ? $::env(FLAT_REPORT_DIR) : "."}]
set copies {u_channel0 u_channel1 u_channel2 u_channel3}
set tag "$corner $mode"

# Inputs
set platform_lib [file join $::env(PLATFORM_DIR) lib NLDM]
set corner_code [dict get {slow SS fast FF} $corner]
set liberty {}
foreach vt {RVT LVT SLVT} {
    lappend liberty $platform_lib/asap7sc7p5t_INVBUF_${vt}_${corner_code}_nldm_220122.lib.gz \
        $platform_lib/asap7sc7p5t_SIMPLE_${vt}_${corner_code}_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_AO_${vt}_${corner_code}_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_OA_${vt}_${corner_code}_nldm_211120.lib.gz \
        $platform_lib/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
# The register file has a typical view only, which the SDC derates by 10%.
lappend liberty $platform_lib/fakeregfile_128x64.lib

set inputs [concat $liberty $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC) \
    $::env(FLAT_REFERENCE_SDC)]
if {$top_spef ne ""} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

sta::set_thread_count 4
foreach file $liberty {
    read_liberty $file
}

# A layout tool builds its database from the cells' LEF as it links.
if {[info commands read_lef] ne ""} {
    set platform_lef [file join $::env(PLATFORM_DIR) lef]
    read_lef $platform_lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_lef/fakeregfile_128x64.lef
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# A layout tool keeps the hierarchy only when asked, and reads a copy's SPEF under its path only then.
set hierarchy [expr {[info commands read_lef] ne "" ? "-hier" : ""}]
if {[catch {link_design {*}$hierarchy grebe} message] || ![sta::network_is_linked]} {
    fail "the top does not link: $message"
}
progress linked
# A copy may stay a hierarchical instance or be flattened into the top, but it must hold the partition's cells.
foreach copy $copies {
    if {[llength [get_cells -quiet $copy/*]] < 1000} {
        fail "$copy is not a linked copy of the partition netlist"
    }
}

# Parasitics
# The partition's SPEF is read once for each copy, under its instance path.
proc read_parasitics {args} {
    if {[catch {read_spef -reduce {*}$args} message]} {
        fail "[lindex $args end] could not be read: $message"
    }
}

if {$top_spef ne ""} {
    read_parasitics $top_spef
}
# Each network is reduced as it is read, which keeps four copies within memory.
foreach copy $copies {
    read_parasitics -path $copy $::env(FLAT_PARTITION_SPEF)
}
progress "parasitics read"

# Constraints
# The partitions take no constraints of their own: the top's clocks reach their registers through the flat
# netlist. The SDC's port budgets count from the reference pins of sign-off's own run of the top, in its
# constraints as written for that mode and corner, because a mean over the flat netlist would take the
# partitions' registers in too.
set reference_file [open $::env(FLAT_REFERENCE_SDC) r]
set reference_text [read $reference_file]
close $reference_file
set ::port_reference [dict create]
foreach clock {clk pclk} {
    set pattern [string cat {-clock \[get_clocks \{} $clock {\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}]
    if {![regexp -- $pattern $reference_text -> pin]} {
        fail "$::env(FLAT_REFERENCE_SDC) names no reference pin for $clock"
    }
    dict set ::port_reference $clock $pin
    puts "INFO port budgets of $clock count from $pin"
}
set ::clock_tree_built 1
foreach file $::env(FLAT_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
progress "constraints read"

# The SDC sets port loads, which the parasitics of the top's port nets only take into account when they are
# read after it.
if {$top_spef ne ""} {
    read_parasitics $top_spef
}

# Annotated nets
# Every unannotated driver is listed, and counted against the drivers of its copy or of the top. A driver
# whose net reaches no load (an unused adder carry or SRAM data bit) has nothing to annotate, and is left
# out as long as the list is short enough to look each one up.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total]} {
    fail "the annotation report could not be read"
}
set unannotated [dict create top 0]
foreach copy $copies {
    dict set unannotated $copy 0
}
set unloaded 0
foreach line [split $annotation \n] {
    set word [lindex [string trim $line] 0]
    if {![regexp {/} $word]} {
        continue
    }
    if {$unannotated_total < 20000} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $word]]
        if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]} {
            incr unloaded
            continue
        }
    }
    dict incr unannotated [part_of $word]
}
puts "INFO $unannotated_total drivers without parasitics, $unloaded of them on nets without a load"
set drivers [dict create top 0]
foreach copy $copies {
    dict set drivers $copy 0
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    dict incr drivers [part_of [get_full_name $pin]]
}
progress "annotation counted"
set annotation_failed 0
dict for {part count} $drivers {
    set share [expr {$count ? 100.0 * ($count - [dict get $unannotated $part]) / $count : 0.0}]
    puts [format "FIGURE flat_annotated_pct %s %s %.2f" $part $tag $share]
    if {$share < 99.0} {
        puts [format "FAIL annotation: %s has %d of %d drivers without parasitics" $part [dict get $unannotated $part] $count]
        set annotation_failed 1
    }
}

# Slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
    puts [format "FIGURE flat_%s_ps %s %.1f" $name $tag $value]
}
progress "slack found"
file mkdir $report_dir
set report [file join $report_dir paths_${corner}_${mode}.rpt]
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 -fields {slew cap fanout}
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 -fields {slew cap fanout}
}
set channel [open $report w]
puts $channel $paths
close $channel

# Worst slack at every port with a budget
# The table is compared with a read-back of the hand-off views. The clocks and resets have no budget, and
# a port that no path reaches is written as untimed. A table that can't be written is left out, so that
# the comparison fails on it.
set port_table [file join $report_dir ports_${corner}_${mode}.tsv]
file delete -force $port_table
if {[catch {
    set rows {}
    foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$name in {clk pclk rst_n presetn}} {
            continue
        }
        # The stand-alone timer gives a port that reaches no pin a slack of zero.
        set net [get_nets -quiet $name]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
            lappend rows "$name\tuntimed\tuntimed"
            continue
        }
        set row [list $name]
        foreach property {slack_max slack_min} {
            set value [get_property [get_ports $name] $property]
            lappend row [expr {abs($value) > 1e6 ? "untimed" : [format %.1f $value]}]
        }
        lappend rows [join $row \t]
    }
    set channel [open $port_table.new w]
    puts $channel "port\tsetup_ps\thold_ps"
    puts $channel [join $rows \n]
    close $channel
    file rename -force $port_table.new $port_table
} message]} {
    puts "INFO no port table: $message"
}

# Clock arrival at every register of clk
# The latency of a pin is the midpoint of its early and late arrival from the rising edge of clk, so the
# spread leaves out the derate's own widening. SRAM clock pins count as registers here.
proc latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\mclk \^ \(clock prop\)} [$path tag]]} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength $times] < 2} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

set latencies [dict create]
set clock_pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach name {rclk wclk} {
        lappend clock_pins [get_pins [get_full_name $sram]/$name]
    }
}
set untimed 0
foreach pin $clock_pins {
    set value [latency $pin]
    if {$value eq ""} {
        incr untimed
        continue
    }
    dict lappend latencies [get_full_name [$pin instance]] $value
}
progress "latencies found"
if {![dict size $latencies]} {
    fail "no register of clk has a clock arrival"
}

set extremes [dict create]
set all_values {}
dict for {instance values} $latencies {
    set part [part_of $instance]
    foreach value $values {
        if {![dict exists $extremes $part]} {
            dict set extremes $part [list $value $value 0]
        }
        lassign [dict get $extremes $part] low high count
        dict set extremes $part [list [expr {min($low, $value)}] [expr {max($high, $value)}] [expr {$count + 1}]]
        lappend all_values $value
    }
}
set spread [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}]
foreach part [lsort [dict keys $extremes]] {
    lassign [dict get $extremes $part] low high count
    puts [format "INFO clock latency %s %s: %d clock pins from %.1f to %.1f ps" $part $tag $count $low $high]
}
puts [format "INFO %d clock pins of clk have no propagated arrival" $untimed]
puts [format "FIGURE flat_latency_spread_ps %s %.1f" $tag $spread]

# Skew across the boundary
# For every partition pin, each register that reaches it from one side and each register that it reaches on
# the other form a path that crosses the boundary. The skew of such a pair is the capture latency less the
# launch latency, and the worst pair of each pin comes from the extremes of its two sides.
set worst_skew 0.0
set worst_pin ""
set crossing_pins 0
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        if {[regexp {/clk$} [get_full_name $pin]]} {
            continue
        }
        set launch {}
        foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $latencies $name]} {
                lappend launch {*}[dict get $latencies $name]
            }
        }
        set capture {}
        foreach cell [get_fanout -from $pin -flat -endpoints_only -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $latencies $name]} {
                lappend capture {*}[dict get $latencies $name]
            }
        }
        if {![llength $launch] || ![llength $capture]} {
            continue
        }
        incr crossing_pins
        set skew [expr {max(abs([tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]),
                            abs([tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$capture]))}]
        if {$skew > $worst_skew} {
            set worst_skew $skew
            set worst_pin [get_full_name $pin]
        }
    }
}
if {!$crossing_pins} {
    fail "no register-to-register path crosses a partition pin"
}
puts [format "INFO %d partition pins carry register-to-register paths, the worst at %s" $crossing_pins $worst_pin]
puts [format "FIGURE flat_boundary_skew_ps %s %.1f" $tag $worst_skew]

# Verdict
set failed $annotation_failed
if {$top_spef eq ""} {
    puts "FAIL parasitics: the top has no SPEF, so this is a trial run"
    set failed 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
    puts [format "FAIL slack: setup %.1f ps and hold %.1f ps at %s" $setup_wns $hold_wns $tag]
    set failed 1
}
puts "flat timing $tag: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
