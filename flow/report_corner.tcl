source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

read_db $env(INPUT)
set corner $env(CORNER)
set stage $env(STAGE)
read_timing_libs $corner
source $kit_set_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_wire_rc -clock -layer M5
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read, so it is read on the stage's own parasitics. Read before them, it picked a register 43 ps
# after the mean in release 1.1's final database and printed -30.0 ps of setup at SS there.
set ::clock_tree_built 1
read_sdc $env(SDC)
file mkdir $env(REPORTS)
set report [open $env(REPORTS)/${stage}_$corner.txt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}
proc ps {value} { format %.1f [sta::time_sta_ui $value] }

# Pin properties are given in the session's time unit already.
proc figure {value} { format %.1f $value }

# SLACK
out "$stage, corner $corner, $parasitics parasitics, [file tail $env(SDC)]"
out "TIMING $stage $corner setup WNS [ps [sta::worst_slack_cmd max]] ps TNS [ps [sta::total_negative_slack_cmd max]] ps"
out "TIMING $stage $corner hold WNS [ps [sta::worst_slack_cmd min]] ps TNS [ps [sta::total_negative_slack_cmd min]] ps"

# CLOCK PINS
# Latency is the late rising arrival at each clock pin. The mean is taken over the registers, as the
# port budgets take it; macros and clock gates are listed apart.
set register_arrival {}
set macro_arrival {}
set gate_arrival {}
set worst_slew 0.0
set worst_slew_pin ""
foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {[string match SDFH* $ref]} {
        set pin [get_pins -of_objects $inst -filter "name == CLK"]
        set kind register
    } elseif {[string match ICG* $ref]} {
        set pin [get_pins -of_objects $inst -filter "name == CLK"]
        set kind gate
    } elseif {$ref eq $floorplan_macro_master} {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        set kind macro
    } else {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    dict set ${kind}_arrival [get_full_name $pin] $arrival
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}
set values [dict values $register_arrival]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set low [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
out "CLOCK $stage $corner registers [llength $values], latency min [figure $low] mean [figure $mean] max [figure $high] ps, spread [figure [expr {$high - $low}]] ps"
set values [dict values $macro_arrival]
out "CLOCK $stage $corner macros [llength $values], latency min [figure [tcl::mathfunc::min {*}$values]] max [figure [tcl::mathfunc::max {*}$values]] ps"
dict for {name arrival} $macro_arrival {
    out "CLOCK $stage $corner macro $name [figure $arrival] ps, [figure [expr {$arrival - $mean}]] ps after the register mean"
}
set values [dict values $gate_arrival]
out "CLOCK $stage $corner clock gates [llength $values], latency min [figure [tcl::mathfunc::min {*}$values]] max [figure [tcl::mathfunc::max {*}$values]] ps"
out "CLOCK $stage $corner worst clock pin slew [figure $worst_slew] ps at $worst_slew_pin"

# MACRO PATHS
# Worst slack into the macros' input pins (address, write data and enables) and from their clock pins
# (the restore read and the read of a checkpoint), the two sides that a macro's clock arrival trades.
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $floorplan_macro_master" *] -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} { lappend macro_inputs $pin }
}
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $floorplan_macro_master" *] -filter "name == clk"]
proc worst_path {min_max args} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$args]
    if {![llength $paths]} { error "no $min_max path $args" }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach {label min_max args} [list \
        "setup into macro inputs" max [list -to $macro_inputs] \
        "hold into macro inputs" min [list -to $macro_inputs] \
        "setup from macro clocks" max [list -from $macro_clocks]] {
    lassign [worst_path $min_max {*}$args] slack from to
    out "MACRO $stage $corner $label [figure $slack] ps, $from to $to"
}

# PORT REGISTERS
set port_registers [port_registers]
set worst_offset 0.0
set worst_register ""
foreach name [dict keys $port_registers] {
    set pin [get_pins $name/CLK]
    set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
    if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_register $name
    }
}
out "CLOCK $stage $corner port registers [dict size $port_registers], worst offset from the mean [figure $worst_offset] ps at $worst_register"

# SKEW
report_clock_skew -setup -digits 1 > $env(REPORTS)/${stage}_${corner}_skew.txt
report_clock_skew -hold -digits 1 >> $env(REPORTS)/${stage}_${corner}_skew.txt
set handle [open $env(REPORTS)/${stage}_${corner}_skew.txt]
foreach line [split [read $handle] \n] {
    if {[regexp -nocase {skew} $line]} { out "CLOCK $stage $corner [string trim $line]" }
}
close $handle

close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $env(REPORTS)/${stage}_$corner.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $env(REPORTS)/${stage}_$corner.txt
