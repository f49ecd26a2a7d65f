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

# In shift mode every scan flop captures SI while its SE pin is held high, so its D pin has no check
# and reads as an unconstrained endpoint. Those pins are counted and set aside, so that only the scan
# paths count in shift mode. Every other item is a problem: a register or macro left unclocked behind
# a clock gate among them.
proc scan_data_pin {name} {
    set pin [get_pins -quiet $name]
    expr {$pin ne "" && [regexp {/D$} $name] && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]}
}

set problems 0
set set_aside 0
set handle [open $setup_file]
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        puts "CHECK $mode: $section"
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$mode eq "shift" && [regexp {unconstrained} $section] && [scan_data_pin $name]} {
        incr set_aside
        continue
    }
    puts "CHECK $mode: $section: $name"
    incr problems
}
close $handle

puts "CHECK $mode: $problems problems from check_setup, $set_aside scan flop D pins set aside"
puts [format "CHECK %s: WNS %.1f ps, TNS %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {$problems} {
    puts "CHECK FAIL $mode: check_setup reports unconstrained or unclocked items"
    exit 1
}
puts "CHECK PASS $mode"
