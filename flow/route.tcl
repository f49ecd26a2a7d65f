source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)

# DETAILED ROUTE
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
detailed_route -output_drc $env(REPORTS)/route_drc.rpt -output_maze $env(REPORTS)/maze.log -verbose 1
puts "ROUTE [llength [read_route_markers $env(REPORTS)/route_drc.rpt]] violations after detailed routing"

write_stage_db $env(OUTPUT)
