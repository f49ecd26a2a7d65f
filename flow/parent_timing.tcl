# The parent reads the block's view as its max library and the early view as its min library.
read_lef $env(TECH_LEF)
read_lef $env(BLOCK_LEF)
read_liberty -max $env(MAX_LIBERTY)
read_liberty -min $env(MIN_LIBERTY)
foreach path [list $env(MAX_LIBERTY) $env(MIN_LIBERTY)] {
    set handle [open $path]
    regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} [read $handle 200] -> library
    close $handle
    lappend libraries $library
}
puts "TRIAL timing libraries max [lindex $libraries 0] min [lindex $libraries 1]"

# PARENT NETLIST
set pin $env(PIN)
set netlist [file join $env(WORK) parent_timing.v]
set handle [open $netlist w]
puts $handle "module parent_timing (clk, $pin);"
puts $handle "  input clk;"
puts $handle "  output $pin;"
puts $handle "  $env(BLOCK) u_block (.clk(clk), .$pin\($pin\));"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design parent_timing

# CONSTRAINTS
# The clock and the pin's load are the block's own SDC lines. The budget is 0 against the edge at clk,
# so the arrivals count from that edge as the views' arcs do.
set handle [open $env(SDC)]
set lines [split [read $handle] \n]
close $handle
set load {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{clk\}\]} $line]} { eval $line }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> value port] && $port eq $pin} { set load $value }
}
if {![llength [get_clocks -quiet *]] || $load eq ""} { error "no clock on clk or no load on $pin in $env(SDC)" }
set_load $load [get_ports $pin]
set clock [lindex [get_clocks *] 0]
set_output_delay 0 -clock $clock [get_ports $pin]

# With an ideal clock OpenSTA takes the view's insertion delay off its clock-to-output arcs.
set_propagated_clock $clock

# ARRIVALS
foreach edge {rise fall} {
    set figures {}
    foreach delay {max min} {
        set ends [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay]
        if {![llength $ends]} { error "no $delay path to $pin $edge" }
        lappend figures [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    }
    puts [format "TRIAL timing %s %s at %s fF max %.2f ps min %.2f ps" $pin $edge $load {*}$figures]
}
puts "TRIAL timing done"
