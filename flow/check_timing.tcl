source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
read_timing_libs SS
source $kit_set_rc
file mkdir $env(REPORTS)
set mode $env(MODE)

# The parasitics go first, as in every other session; with ideal clocks the SDC takes no reference
# register. The make recipe fails on any STA message printed between these two markers.
estimate_parasitics -placement
puts "SDC READ BEGIN"
read_sdc $env(SDC)
puts "SDC READ END"

# CONSTRAINED ENDPOINTS
set setup_file $env(REPORTS)/check_setup_$mode.txt
check_setup -verbose > $setup_file

# OpenSTA passes no rising edge through an ICG whose SE is held high, so in shift mode the registers
# and checkpoint macros behind the clock gates read as unclocked, and the pins that they drive or
# capture read as unconstrained. Sign-off times them. Here they are counted and set aside, as are the
# D pins of scan flops, which capture SI while SE is held high, so that only their scan paths count in
# shift mode.
proc source_instance {pin {net ""}} {
    while 1 {
        if {$net eq ""} { set net [get_nets -quiet -of_objects $pin] }
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set inst [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} { return $inst }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
        set net ""
    }
}

proc gated_register {inst} {
    global floorplan_macro_master
    if {$inst eq ""} { return 0 }
    set master [get_property $inst ref_name]
    if {[string match SDFH* $master]} {
        set clock_pin CLK
    } elseif {$master eq $floorplan_macro_master} {
        set clock_pin clk
    } else {
        return 0
    }
    set clock_source [source_instance [get_pins -of_objects $inst -filter "name == $clock_pin"]]
    expr {$clock_source ne "" && [string match ICG* [get_property $clock_source ref_name]]}
}

proc macro_pin {name} {
    global floorplan_macro_master
    set pin [get_pins -quiet $name]
    expr {$pin ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq $floorplan_macro_master}
}

proc behind_clock_gate {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [gated_register [get_cells -of_objects $pin]]} { return 1 }
    if {$pin ne "" && [regexp {/D$} $name] && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { return 1 }
    if {$pin ne ""} { return [gated_register [source_instance $pin]] }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
    gated_register [source_instance "" [get_nets -quiet [[$bterm getNet] getName]]]
}

set problems 0
set set_aside 0
set macro_pins_aside 0
set handle [open $setup_file]
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        puts "CHECK $mode: $section"
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$mode eq "shift" && [regexp {unclocked|unconstrained} $section] && [behind_clock_gate $name]} {
        if {[macro_pin $name]} { incr macro_pins_aside } else { incr set_aside }
        continue
    }
    puts "CHECK $mode: $section: $name"
    incr problems
}
close $handle

puts "CHECK $mode: $problems problems from check_setup, $set_aside register pins and $macro_pins_aside macro pins behind clock gates set aside"
puts [format "CHECK %s: WNS %.1f ps, TNS %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {$problems} {
    puts "CHECK FAIL $mode: check_setup reports unconstrained or unclocked items"
    exit 1
}
puts "CHECK PASS $mode"
