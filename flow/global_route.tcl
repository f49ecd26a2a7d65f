source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)

# CORNERS
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $env(SDC)
source $kit_set_rc
set_flow_dont_use
free_scan_enable

# ROUTING LAYERS
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
# At the platform's flat 0.25, the placement's global route used M2 and M3 to 52 and 54% and M6 and
# M7 to 9 and 14%. Pin access on M2 slows detailed routing, so M2 and M3 keep more room in reserve
# and the upper layers less.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $env(REPORTS)/congestion.rpt

# TIMING ON GLOBAL-ROUTE PARASITICS
# The port budgets count from the mean register arrival, which the routed clock nets move, so the
# constraints are read again on these parasitics. Read before them, scan_in[6] showed 8 ps more hold
# slack than it had.
estimate_parasitics -global_routing
read_sdc $env(SDC)
free_scan_enable

# SCAN INPUT MARGIN
# A chain's head lies where the restitch put it, so each scan input drives a long net from its port
# buffer. In run rel-2 this step estimated scan_in[3]'s net at 22.6 fF and 24.2 ps of wire delay; once
# extracted it had 13.4 fF, and hold at FF fell from +14.0 ps here to -4.0 ps. In this step only, the
# scan inputs' earliest arrival is set scan_hold_extra below the SDC's, so that hold repair gives those
# paths room for that error. The SDC's budgets, which signoff reads, are unchanged.
set scan_hold_extra 20                    ;# ps
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$scan_hold_extra}] [get_ports {scan_in[*]}]
puts "GLOBAL scan inputs' earliest arrival set $scan_hold_extra ps before the SDC's for hold repair"
puts [format "GLOBAL before repair setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REPAIR
# Only slack lost to the routed wires is repaired here. Moved and new cells are legalized and their
# nets routed again incrementally. Hold gets 11 ps, because paths read up to 4.7 ps worse once
# extracted and the block keeps 6 ps at FF for the parent. A hold buffer after routing would cost a
# pass of the detailed router.
#
# The router's edge usage goes wrong once repair_timing has undone moves in an incremental session: a
# hold repair after it in the same session stopped on GRT-0228 (a usage of 65535 on one edge), and ending
# the session stopped on GRT-0116. So setup is repaired in sessions whose routes are then dropped and
# built again from scratch, and hold in a last incremental session on those routes. Routed again, the
# first repair's -0.2 ps read -28.7 ps, so a second round repairs on the clean routes.
# In rel-5's second start the router stopped on GRT-0228 (usage 65528) at the first moves of
# repair_timing, in the session in which repair_design had just buffered ten nets; its cause in the
# router was not traced. So slew is repaired in a session of its own, and repair_timing removes no
# buffers, since a removal destroys a net and with it a route that the session may have taken up
# already. Should the router stop all the same, the round keeps the moves made so far, says so, and
# routes again from scratch as every round does.
set hold_margin 11                        ;# ps
set setup_rounds 2
for {set round 1} {$round <= $setup_rounds && [sta::worst_slack_cmd max] < 0} {incr round} {
    global_route -start_incremental
    repair_design
    detailed_placement
    global_connect
    if {[catch {global_route -end_incremental} message]} { puts "GLOBAL slew round $round ended on: $message" }
    estimate_parasitics -global_routing
    global_route -start_incremental
    if {[catch {repair_timing -setup -repair_tns 100 -skip_buffer_removal} message]} {
        puts "GLOBAL setup round $round repair stopped on: $message"
    }
    detailed_placement
    global_connect
    if {[catch {global_route -end_incremental} message]} { puts "GLOBAL setup round $round ended on: $message" }
    global_route -congestion_iterations 50 -congestion_report_file $env(REPORTS)/congestion_setup_$round.rpt
    estimate_parasitics -global_routing
    puts [format "GLOBAL after setup round %d, routed again: setup WNS %.1f ps hold WNS %.1f ps" $round \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    global_route -start_incremental
    repair_hold -hold_margin $hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental -congestion_report_file $env(REPORTS)/congestion_repair.rpt
    estimate_parasitics -global_routing
}
# The figures below are on the SDC as written.
read_sdc $env(SDC)
free_scan_enable
puts [format "GLOBAL setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
check_placement -verbose

write_stage_db $env(OUTPUT)
