source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] markers.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)
set block [ord::get_db_block]
read_timing_libs SS
source $kit_set_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

proc register_mean {} {
    set values {}
    foreach inst [get_cells *] {
        if {[string match SDFH* [get_property $inst ref_name]]} {
            lappend values [get_property [get_pins -of_objects $inst -filter "name == CLK"] arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Signal nets named by a marker, and those whose route guides come within a micron of it on the
# marker's layer or next to it.
proc marker_nets {markers} {
    if {![llength $markers]} { return {} }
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

# PORT REGISTERS
set port_registers [port_registers]

# LATE BRANCHES
# Port registers must lie within 5% of the period (62.5 ps) of the register mean at every corner. A
# branch whose leaf buffers hang on a long wire clocks its registers late at SS. The leaf buffer and
# its driver are upsized, which sharpens the edges on that branch without moving the rest of the tree.
set offset_limit 55.0                     ;# ps at SS, under the bar by a margin for extraction
set mean [register_mean]
set buffers {}
foreach name [dict keys $port_registers] {
    set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    if {$offset <= $offset_limit} continue
    set leaf_buffer [driver_inst [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]]
    set driver [driver_inst [[$leaf_buffer findITerm A] getNet]]
    puts [format "CLOCK ECO %s %.1f ps after the mean, leaf %s, driver %s" $name $offset [$leaf_buffer getName] [$driver getName]]
    dict set buffers [$driver getName] $driver
    dict set buffers [$leaf_buffer getName] $leaf_buffer
}

set swapped {}
set clock_nets {}
set stronger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
# The incremental detailed route after these edits took over 40 minutes on the full block, so
# CLOCK_ECO=0 leaves them out and only lists the late registers.
dict for {name buffer} $buffers {
    if {!$env(CLOCK_ECO) || [[$buffer getMaster] getName] ne "BUFx12_ASAP7_75t_L"} continue
    lappend swapped $buffer
}

if {[llength $swapped]} {
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]

    # Only the resized buffers may move in legalization. Every net whose pins moved is routed again.
    global_route -start_incremental
    set locations {}
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    foreach buffer $swapped {
        $buffer swapMaster $stronger
        $buffer setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        if {[$inst getLocation] ne [dict get $locations [$inst getName]] || $inst in $swapped} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set clock_nets [$net getName] $net }
            }
        }
    }
    foreach net [dict values $clock_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "CLOCK ECO [llength $swapped] clock buffers upsized, [dict size $clock_nets] nets to route again"

    estimate_parasitics -placement
    puts [format "CLOCK ECO setup WNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps" \
        [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set mean [register_mean]
    foreach name [dict keys $port_registers] {
        set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
        if {$offset > $offset_limit} { puts [format "CLOCK ECO %s still %.1f ps after the mean" $name $offset] }
    }
} else {
    puts "CLOCK ECO no clock buffer edited, [dict size $buffers] late-branch buffers found"
}

# MARKER REPAIR
# Markers that the router's own iterations leave are repaired by taking up every wire near them and
# routing those nets again with the rest in place, which changes the order the router meets them in.
# The nets of the clock edits are routed in the same pass.
set markers [read_route_markers $env(DRC)]
puts "ECO [llength $markers] markers after detailed routing"
foreach marker $markers { puts "ECO marker $marker" }
set round 0
while {([llength $markers] || [dict size $clock_nets]) && $round < 3} {
    incr round
    set nets [marker_nets $markers]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO round $round: [llength $nets] nets near markers and [dict size $clock_nets] clock nets routed again"
    set clock_nets {}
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
