source [file join [file dirname [info script]] .. flow common.tcl]

set corner $env(CORNER)
set mode $env(MODE)
read_db $env(INPUT)
read_timing_libs $corner
read_spef $env(SPEF)

# The view's SDC without its port budgets. Each port gets a budget of 0 against the clock edge at clk,
# so the figures count from that edge as write_timing_model counts its arcs.
set handle [open $env(SDC)]
set lines [split [read $handle] \n]
close $handle
set loads {}
set flat_sdc [file join $env(WORK) flat_${mode}_$corner.sdc]
set handle [open $flat_sdc w]
foreach line $lines {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]} $line -> load port]} { dict set loads $port $load }
    if {![regexp {^set_(input|output)_delay } $line]} { puts $handle $line }
}
close $handle
read_sdc $flat_sdc

set clock [get_clocks $env(CLOCK)]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock

# PORT GROUPS
# The groups are read from the port group lines of the common constraints, so they stay defined once.
set handle [open $env(GROUPS)]
set groups {}
foreach line [split [read $handle] \n] {
    if {[regexp {^set (\w+_(inputs|outputs))\s+\[(get_ports .*)\]\s*$} $line -> name direction query]} {
        dict set groups $name [eval $query]
    }
}
close $handle
if {![dict size $groups]} { error "no port groups in $env(GROUPS)" }

# The worst of every path group, as the view keeps the largest margin over every register.
proc worst_figure {kind port edge} {
    global period
    if {$kind eq "setup"} {
        set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1]
    } else {
        set ends [find_timing_paths -${edge}_from $port -path_delay min -group_path_count 1]
    }
    set worst {}
    foreach end $ends {
        set slack [get_property $end slack]
        # Setup margin is the period less the slack, hold margin the slack with its sign turned.
        set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
        if {$worst eq "" || $figure > $worst} { set worst $figure }
    }
    return $worst
}

proc print_figure {group kind port edge figure {load ""}} {
    global mode corner
    if {$figure eq ""} {
        puts "FLAT $mode $corner $group $kind $port $edge none"
    } elseif {$load eq ""} {
        puts [format "FLAT %s %s %s %s %s %s %.2f ps" $mode $corner $group $kind $port $edge $figure]
    } else {
        puts [format "FLAT %s %s %s %s %s %s %.2f ps at %s fF" $mode $corner $group $kind $port $edge $figure $load]
    }
}

# DERATED FIGURES
# write_timing_model sets the derates aside, so every compared figure is taken without them. The named
# ports' setup figures with the SDC's derates are printed for the integration note only.
foreach name $env(DERATED_PORTS) {
    set port [get_ports $name]
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        puts [format "DERATED %s %s setup %s %s %.2f ps with the SDC's derates" $mode $corner $name $edge \
            [worst_figure setup $port $edge]]
    }
    unset_input_delay -clock $clock $port
}
unset_timing_derate

# INPUTS
set start [clock seconds]
set count 0
dict for {group ports} $groups {
    if {![string match *_inputs $group]} { continue }
    set_input_delay 0 -clock $clock $ports
    foreach port $ports {
        set name [get_name $port]
        foreach kind {setup hold} {
            foreach edge {rise fall} {
                print_figure $group $kind $name $edge [worst_figure $kind $port $edge]
                incr count
            }
        }
    }
    unset_input_delay -clock $clock $ports
}

# OUTPUTS
dict for {group ports} $groups {
    if {![string match *_outputs $group]} { continue }
    set_output_delay 0 -clock $clock $ports
    foreach port $ports {
        set name [get_name $port]
        if {![dict exists $loads $name]} { error "the SDC sets no load on $name" }
        foreach edge {rise fall} {
            foreach {kind delay} {clock_to_output max early_clock_to_output min} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
                set arrival {}
                if {[llength $ends]} { set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] }
                print_figure $group $kind $name $edge $arrival [dict get $loads $name]
                incr count
            }
        }
    }
}
puts "FLAT $mode $corner done: $count figures in [expr {[clock seconds] - $start}] s"
