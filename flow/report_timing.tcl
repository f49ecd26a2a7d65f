source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
read_timing_libs SS
source $kit_set_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
file mkdir $env(REPORTS)

set mode $env(MODE)
set sdc $env(SDC)
# Placement is timed on ideal clocks, so the SDC takes no reference register; the parasitics still go
# first, as in every other session.
estimate_parasitics -placement
read_sdc $sdc
set report [open $env(REPORTS)/timing_$mode.txt w]
puts $report "MODE $mode, corner SS, placement parasitics"
puts $report [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# WORST SLACK BY STAGE
# An endpoint belongs to the unit instance that holds it, or to its register name at the top level.
set worst {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] \
                    [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeram7_128x64" *] -filter "direction == input"]] {
    if {[regexp {/(CLK|clk|SE|SI)$} [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    set inst [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[regexp {^([^.]+)\.} $inst -> unit]} {
        set stage $unit
    } else {
        regsub {(\[[0-9]+\])*_reg$} $inst {} stage
    }
    if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
        dict set worst $stage [list $slack $pin]
    }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    if {![dict exists $worst outputs] || $slack < [lindex [dict get $worst outputs] 0]} {
        dict set worst outputs [list $slack $port]
    }
}
set rows {}
dict for {stage entry} $worst { lappend rows [list $stage {*}$entry] }
set rows [lsort -real -index 1 $rows]
puts $report "\nWORST SETUP SLACK BY STAGE"
puts $report [format "%-40s %10s  %s" stage "slack/ps" endpoint]
foreach row $rows {
    lassign $row stage slack pin
    puts $report [format "%-40s %10.1f  %s" $stage $slack [get_full_name $pin]]
}
puts $report "\nWORST PATH BY STAGE"
close $report
foreach row $rows {
    lassign $row stage slack pin
    report_checks -path_delay max -to $pin -format full -digits 1 >> $env(REPORTS)/timing_$mode.txt
}
puts "TIMING $mode WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
