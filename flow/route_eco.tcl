source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# Signal nets named by a marker, and those whose route guides come within a micron of it on the
# marker's layer or next to it.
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

# MARKER REPAIR
# Markers that the router's own iterations leave are repaired by taking up every wire near them and
# routing those nets again with the rest in place, which changes the order the router meets them in.
set markers [read_route_markers $env(DRC)]
puts "ECO [llength $markers] markers after detailed routing"
foreach marker $markers { puts "ECO marker $marker" }
set round 0
while {[llength $markers] && $round < 3} {
    incr round
    set nets [marker_nets $markers]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO round $round: [llength $nets] nets routed again"
    detailed_route -output_drc $env(REPORTS)/eco_drc_$round.rpt -verbose 1
    set markers [read_route_markers $env(REPORTS)/eco_drc_$round.rpt]
    puts "ECO round $round: [llength $markers] markers left"
    foreach marker $markers { puts "ECO marker $marker" }
}

# FILL
# Fill goes in after routing, and only plain fillers are used, because decap cells added after
# routing can break spacing to the wires. Each Vt has its own fillers, since a filler takes its
# neighbours' implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ANTENNAS
# The ASAP7 LEFs carry no antenna rules, so this check has nothing to measure; it is run so that a
# kit with rules would show them here.
check_antennas -report_file $env(REPORTS)/antenna.rpt

puts "ROUTE [llength $markers] violations after repair"
write_stage_db $env(OUTPUT)
