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

# Every item is a problem, in shift mode too: the shift constraints hold the scan flops' SE pins, so
# the registers and macros behind the clock gates are clocked and their scan hops constrained.
set problems 0
set handle [open $setup_file]
set section ""
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: (.*)} $line -> section]} {
        puts "CHECK $mode: $section"
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    puts "CHECK $mode: $section: $name"
    incr problems
}
close $handle

puts "CHECK $mode: $problems problems from check_setup"
puts [format "CHECK %s: WNS %.1f ps, TNS %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
if {$problems} {
    puts "CHECK FAIL $mode: check_setup reports unconstrained or unclocked items"
    exit 1
}
puts "CHECK PASS $mode"
