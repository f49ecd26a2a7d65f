source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]

source [file join [file dirname [info script]] rvt_libs.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)
set block [ord::get_db_block]
read_timing_libs SS
# Every swapped-to cell needs its timing view loaded, or the timer's swap callback fails.
foreach lib [rvt_logic_libs SS] { read_liberty $lib }
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# SWAPS
# The swaps chosen by flow/route_eco.tcl keep each cell's footprint and pins, so no wire moves. An
# edit needs the global router's incremental mode open, or its callbacks crash; the mode is never
# closed, since closing it routes the edited nets globally again and takes up their wires.
global_route -start_incremental
set handle [open $env(SWAPS)]
set applied 0
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "swap list names $name $master_name, which the database lacks" }
    $inst swapMaster $master
    incr applied
}
close $handle
puts "ECO $applied swaps applied"
set markers [read_route_markers $env(DRC)]

# SLEW SPLITS
# Each net listed by flow/route_eco.tcl gets a BUFx12f_ASAP7_75t_SL at the centre of its pins over
# the slew bar, driving those pins. The new buffers are legalized, the split nets lose their wires,
# the incremental global route is closed so that the changed nets get guides, and the detailed router
# routes every net left without wires. Without splits the incremental mode stays open, as above.
set handle [open $env(SPLITS)]
set split_lines [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
close $handle
if {[llength $split_lines]} {
    set split_buffer BUFx12f_ASAP7_75t_SL
    foreach line $split_lines {
        lassign $line net_name names
        set pins [get_pins $names]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
        }
        set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "split list names net $net_name, which the database lacks" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set buffer [insert_buffer -buffer_cell $split_buffer -load_pins $pins -location $location \
            -buffer_name slew_split -net_name slew_split_net]
        puts [format "ECO split %s: %d pins to %s at (%.1f, %.1f)" $net_name [llength $pins] [get_full_name $buffer] {*}$location]
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $env(REPORTS)/eco_split_drc.rpt -verbose 1
    set markers [read_route_markers $env(REPORTS)/eco_split_drc.rpt]
    puts "ECO [llength $split_lines] nets split for slew, [llength $markers] markers after routing them"
}

# MARKER REPAIR
# Markers that the router's own iterations leave are repaired by taking up every wire near them and
# routing those nets again with the rest in place, which changes the order the router meets them in.
proc marker_nets {markers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set reach [dbu 1.0]
    set boxes {}
    set found {}
    foreach marker $markers {
        lassign $marker type layer_name x0 y0 x1 y1 nets
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set found $name $net }
        }
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        lappend boxes [list [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] \
            [expr {[dbu $x1] + $reach}] [expr {[dbu $y1] + $reach}] $level]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $found [$net getName]]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set level [[$guide getLayer] getRoutingLevel]
            foreach area $boxes {
                lassign $area ax0 ay0 ax1 ay1 alevel
                if {abs($level - $alevel) <= 1 && [$box xMax] >= $ax0 && [$box xMin] <= $ax1
                        && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
                    dict set found [$net getName] $net
                    break
                }
            }
            if {[dict exists $found [$net getName]]} break
        }
    }
    return [dict values $found]
}
puts "ECO [llength $markers] markers after routing"
set round 0
while {[llength $markers] && $round < 3} {
    incr round
    set nets [marker_nets $markers]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO marker round $round: [llength $nets] nets near markers routed again"
    detailed_route -output_drc $env(REPORTS)/eco_markers_$round.rpt -verbose 1
    set markers [read_route_markers $env(REPORTS)/eco_markers_$round.rpt]
    puts "ECO marker round $round: [llength $markers] markers left"
    foreach marker $markers { puts "ECO marker $marker" }
}

# FILL
# Fill goes in after routing, and only plain fillers are used, because decap cells added after
# routing can break spacing to the wires. Each Vt has its own fillers, since a filler takes its
# neighbours' implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# ANTENNAS
# The ASAP7 LEFs carry no antenna rules, so this check has nothing to measure; it is run so that a
# kit with rules would show them here.
check_antennas -report_file $env(REPORTS)/antenna.rpt

puts "ROUTE [llength $markers] violations after repair"
write_stage_db $env(OUTPUT)
