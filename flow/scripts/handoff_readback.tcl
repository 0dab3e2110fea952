# Read-back of the top's hand-off views in a chip-level session at READBACK_CORNER

proc fail {message} {
    puts "FAIL readback: $message"
    exit 1
}

foreach name {READBACK_CORNER READBACK_VIEWS READBACK_SDC READBACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set model_lib $views/grebe_$corner.lib
set abstract $views/grebe.lef
set work $::env(OBJECTS_DIR)/readback_$corner
file mkdir $work

# Kit files only
# The level's library list also names the partition's view, which the top's model already contains.
set kit_libs {}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match $::env(PLATFORM_DIR)/* $lib]} {
        lappend kit_libs $lib
    }
}
set kit_lefs [list $::env(TECH_LEF) $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) {
    if {[string match $::env(PLATFORM_DIR)/* $lef]} {
        lappend kit_lefs $lef
    }
}
foreach file [concat $kit_libs $kit_lefs $model_lib $abstract $::env(READBACK_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

foreach lef $kit_lefs {
    read_lef $lef
}
read_lef $abstract
foreach lib $kit_libs {
    read_liberty $lib
}
read_liberty $model_lib

# Wrapper netlist
# One module with the top's signal pins as its ports, buses whole, and the top instantiated once.
set lef_file [open $abstract r]
set lef_text [read $lef_file]
close $lef_file
set buses [dict create]
set directions [dict create]
set pin_name ""
foreach line [split $lef_text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin_name [lindex $words 1]
        }
        DIRECTION {
            set direction [string tolower [lindex $words 1]]
        }
        USE {
            if {$pin_name ne "" && [lindex $words 1] in {SIGNAL CLOCK}} {
                if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> base index]} {
                    dict lappend buses $base $index
                } else {
                    set base $pin_name
                    dict set buses $base {}
                }
                dict set directions $base $direction
            }
            set pin_name ""
        }
    }
}
if {[dict size $buses] < 10} {
    fail "$abstract lists [dict size $buses] signal pins"
}

set declarations {}
set connections {}
dict for {base indices} $buses {
    set range ""
    if {[llength $indices]} {
        set low [tcl::mathfunc::min {*}$indices]
        set high [tcl::mathfunc::max {*}$indices]
        if {$high - $low + 1 != [llength [lsort -unique $indices]]} {
            fail "bus $base of the abstract is not contiguous"
        }
        set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set wrapper $work/grebe_wrapper.v
set channel [open $wrapper w]
puts $channel "module grebe_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  grebe u_grebe (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
if {[catch {link_design grebe_wrapper} message] || ![sta::network_is_linked]} {
    fail "the wrapper does not link: $message"
}
if {[get_full_name [get_lib_cells -of_objects [get_cells u_grebe]]] ne "grebe_$corner/grebe"} {
    fail "u_grebe is not bound to the timing model grebe_$corner"
}

# Clock insertion of the model
# The chip's tree drives each clock pin early by the insertion delay that its tree builder reads from
# the model, the mean of the rising and falling max_clock_tree_path arcs at zero slew. The chip's own
# registers at the far end of each port path then see the edge that much after the pin.
set lib_file [open $model_lib r]
set lib_text [read $lib_file]
close $lib_file
set insertion [dict create]
foreach clock {clk pclk} {
    if {![regexp -indices [string map [list CLOCK $clock] {pin\("CLOCK"\) \{}] $lib_text found]} {
        fail "$model_lib has no pin $clock"
    }
    set pin_text [string range $lib_text [lindex $found 1] end]
    if {[regexp -indices {\n    pin\(} $pin_text next]} {
        set pin_text [string range $pin_text 0 [lindex $next 0]]
    }
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("([^"]+)"\);}
    if {![regexp $pattern $pin_text -> rise_template rise_values fall_template fall_values]} {
        fail "$model_lib gives $clock no max_clock_tree_path arc"
    }
    foreach template [list $rise_template $fall_template] {
        if {![regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^",]+),}] $lib_text -> first_slew]
            || $first_slew != 0} {
            fail "the $clock clock tree path of $model_lib does not start at zero slew"
        }
    }
    set rise [lindex [split $rise_values ,] 0]
    set fall [lindex [split $fall_values ,] 0]
    dict set insertion $clock [expr {($rise + $fall) / 2.0}]
    puts [format "INFO model insertion of %s at the %s corner: %.1f ps" $clock $corner [dict get $insertion $clock]]
}

# Chip constraints
# The top's standalone constraints are applied at the wrapper's ports with two changes. The design name
# line goes, because the session's design is the wrapper. Every port delay counts from a register clock
# pin inside the top, which the model hides, so that pin is dropped and the delay moves by the time at
# which the chip's registers see the edge: the clock's arrival at the top's pin (the port's driving cell)
# plus the model's insertion. An input delay grows by it and an output delay shrinks by it. The arrival
# at the pin is taken once the clocks and drivers are read, so the port delays go in a second file.
set sdc_file [open $::env(READBACK_SDC) r]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set environment_sdc $work/grebe_wrapper_func.sdc
set delay_sdc $work/grebe_wrapper_func_ports.sdc
set delay_lines {}
set channel [open $environment_sdc w]
foreach line $sdc_lines {
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        lappend delay_lines $line
        continue
    }
    puts $channel $line
}
close $channel
if {![llength $delay_lines]} {
    fail "$::env(READBACK_SDC) sets no port delay"
}
# The model's arcs are nominal, so the constraints' derate applies to them as to any cell.
read_sdc $environment_sdc

# The arrival at a pin is the midpoint of its early and late arrival, as for the top's own reference.
proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp [string map [list CLOCK $clock] {\mCLOCK \^ \(clock prop\)}] [$path tag]]} {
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

sta::find_timing
set shifts [dict create]
dict for {clock delay} $insertion {
    set arrival [clock_arrival [get_pins u_grebe/$clock] $clock]
    if {$arrival eq ""} {
        fail "$clock has no propagated arrival at u_grebe/$clock"
    }
    dict set shifts $clock [expr {$arrival + $delay}]
    puts [format "INFO %s reaches the top's pin at %.1f ps and the chip's registers at %.1f ps" $clock $arrival \
        [dict get $shifts $clock]]
}

set channel [open $delay_sdc w]
foreach line $delay_lines {
    set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*-clock \[get_clocks \{(\w+)\}\].*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
    if {![regexp $pattern $line -> command side value middle clock rest]} {
        close $channel
        fail "a port delay without a reference pin: $line"
    }
    if {![dict exists $shifts $clock]} {
        close $channel
        fail "no insertion delay for clock $clock: $line"
    }
    set shift [dict get $shifts $clock]
    set value [expr {$side eq "input" ? $value + $shift : $value - $shift}]
    puts $channel [format "%s %.4f %s %s" $command $value $middle $rest]
}
close $channel
puts "INFO [llength $delay_lines] port delays moved to the chip's registers"
read_sdc $delay_sdc

# Worst slack at every port with a budget
# The clocks and resets have none. A port that no path reaches is written as untimed.
proc slack_text {value} {
    if {abs($value) > 1e6} {
        return untimed
    }
    return [format %.1f $value]
}

set table [open $::env(READBACK_TABLE).new w]
puts $table "port\tsetup_ps\thold_ps"
set ports 0
set timed 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in {clk pclk rst_n presetn}} {
        continue
    }
    set port [get_ports $name]
    set setup [slack_text [get_property $port slack_max]]
    set hold [slack_text [get_property $port slack_min]]
    puts $table "$name\t$setup\t$hold"
    puts "PORT $name $corner setup $setup hold $hold"
    incr ports
    if {$setup ne "untimed" || $hold ne "untimed"} {
        incr timed
    }
}
close $table
if {!$timed} {
    fail "no port of the wrapper is timed"
}
file rename -force $::env(READBACK_TABLE).new $::env(READBACK_TABLE)
puts "INFO $timed of $ports ports timed, table $::env(READBACK_TABLE)"

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts "readback $corner: done"
