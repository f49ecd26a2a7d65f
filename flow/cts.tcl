source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
set block [ord::get_db_block]

# CORNERS
# Setup is repaired at SS and hold at SS and FF together. The macros have a typical view only, read at both.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs] { read_liberty -corner $corner $lib }
}
read_sdc $env(SDC)
source $kit_set_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_flow_dont_use
free_scan_enable

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of the
# registers, so the clock gate in front of each one is taken off before the tree and hung on it afterwards.
set macro_gates {}
foreach inst [macro_insts $floorplan_macro_master] {
    set gate NULL
    set gated_net [[$inst findITerm clk] getNet]
    if {$gated_net ne "NULL"} {
        foreach iterm [$gated_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked by a clock gate"
    }
    lappend macro_gates [list $inst $gate]
    [$gate findITerm CLK] disconnect
}

# CLOCK TREE
# With two corners loaded the tree builder finds no layout for its dummy-load inverters (CTS-0118), so it builds without them.
set cts_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Leaf nets of the free-running tree: nets reached from the clock port through buffers only that
# clock at least one register. Nets behind the clock gates are left out.
proc free_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } elseif {[string match SDFH* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return NULL
}

global_connect
detailed_placement

# PORT BUDGETS
# The budgets count from the register nearest the mean arrival, which the SDC picks when it is read, so
# the constraints are read again on the built tree and its estimated parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $env(SDC)
free_scan_enable
report_worst_slack -max
report_worst_slack -min

# MACRO CLOCK ARRIVAL
# Each SRAM's clock gate is placed at its clock pin and hung as a sink on one of the free-running leaf
# nets near the pin, the one whose arrival brings the macro nearest macro_clock_offset after the
# register mean at SS. Address, write data and enables reach the macros late from the branch ports,
# so a macro clocked earlier loses their setup, and one clocked later costs hold buffers at FF on
# every macro input; the restore read, which starts at the macro, had over 500 ps to spare at SS in
# run rel-4. A gate hung above the leaves behind a buffer of its own, where the BUFx12 that drove the
# pin before the macros were gated stood, clocks the macro about 100 ps after the mean.
# The first choice is made on an estimate that leaves out the wire from the leaf buffer to the gate
# (10 to 20 ps in run rel-4), so the macro's arrival is then measured on the estimated parasitics and
# the choice made again, up to three times. In run rel-4 the macros came 0 to 18 ps later again in the
# final database, so the offset sits at the low end of release 1.1's macros after its tree (54 to
# 74 ps at SS), which puts them inside release 1.1's final 30 to 78 ps.
set macro_clock_offset 55.0   ;# ps after the register mean at SS, measured on the estimated parasitics
set macro_gate_delay 38.0     ;# ps, ICGx8DC into the macro pin at SS, for the first estimate
set macro_leaf_reach 30.0     ;# um from the pin to a leaf buffer
source [file join [file dirname [info script]] clock_branches.tcl]
set clock_net [[$block findBTerm clk] getNet]
set leaves [free_leaf_nets $clock_net]
puts "CTS [llength $leaves] leaf nets on the free-running tree"
set mean [register_mean [flop_insts]]
set macro_choices {}
foreach pair $macro_gates {
    lassign $pair inst gate
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates {}
    set nearest ""
    foreach net $leaves {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$nearest eq "" || $distance < [lindex $nearest 2]} { set nearest [list $net $driver $distance] }
        if {$distance <= $macro_leaf_reach} { lappend candidates [list $net $driver $distance] }
    }
    if {$nearest eq ""} { error "no leaf net found for [$inst getName]" }
    if {![llength $candidates]} { set candidates [list $nearest] }
    set estimates {}
    foreach candidate $candidates {
        lassign $candidate net driver distance
        lappend estimates [list $net $driver $distance [expr {[pin_arrival $driver Y] + $macro_gate_delay - $mean}]]
    }
    dict set macro_choices [$inst getName] [list $inst $gate $pin_x $pin_y $estimates]
}

# Each gate goes 1 um beside its macro's clock pin, on the side of the leaf buffer.
proc hang_macro_gate {inst gate pin_x pin_y net driver} {
    set clk [$gate findITerm CLK]
    if {[$clk getNet] ne "NULL"} { $clk disconnect }
    $clk connect $net
    set gate_width [[$gate getMaster] getWidth]
    $gate setLocation [expr {$pin_x > [lindex [$driver getLocation] 0] ? $pin_x - 1000 - $gate_width : $pin_x + 1000}] $pin_y
    $gate setPlacementStatus PLACED
}

# A candidate's figure is its measured offset once it has been hung, and until then its estimate
# corrected by the macro's last measured error.
set measured {}
set corrections {}
set chosen {}
for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    dict for {name choice} $macro_choices {
        lassign $choice inst gate pin_x pin_y estimates
        set correction [expr {[dict exists $corrections $name] ? [dict get $corrections $name] : 0.0}]
        set best ""
        foreach candidate $estimates {
            lassign $candidate net driver distance estimate
            set key "$name [$net getName]"
            set figure [expr {[dict exists $measured $key] ? [dict get $measured $key] : $estimate + $correction}]
            set miss [expr {abs($figure - $macro_clock_offset)}]
            if {$best eq "" || $miss < [lindex $best 4]} { set best [list $net $driver $distance $estimate $miss $figure] }
        }
        lassign $best net driver distance estimate miss figure
        if {![dict exists $chosen $name] || [lindex [dict get $chosen $name] 0] ne $net} {
            hang_macro_gate $inst $gate $pin_x $pin_y $net $driver
            dict set chosen $name $best
            incr changed
            puts [format "CTS round %d: %s of %s hung on %s, %.1f um from its leaf buffer, %d leaves in reach, figure %.1f ps after the mean" \
                $round [$gate getName] $name [$net getName] $distance [llength $estimates] $figure]
        }
    }
    if {!$changed} break
    detailed_placement
    estimate_parasitics -placement
    set mean [register_mean [flop_insts]]
    dict for {name choice} $macro_choices {
        lassign $choice inst gate
        lassign [dict get $chosen $name] net driver distance estimate
        set actual [expr {[pin_arrival $inst clk] - $mean}]
        dict set measured "$name [$net getName]" $actual
        dict set corrections $name [expr {$actual - $estimate}]
        puts [format "CTS round %d: %s measured %.1f ps after the mean %.1f ps (estimate %.1f ps)" $round $name $actual $mean $estimate]
    }
}

# A macro that no leaf in reach brings within 8 ps of the offset gets its gate's SLVT twin, which a
# probe on run rel-4's tree database read as 7 ps faster into the macro pin at SS. The twin has the
# same footprint and pins.
set fast_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
if {$fast_gate eq "NULL"} { error "ICGx8DC_ASAP7_75t_SL is not in the libraries" }
# All late gates are found before any is swapped, since a swap drops the parasitics of the nets on
# the gate's pins, and a later query on the same leaf net then reads its other macros early.
set late_gates {}
dict for {name choice} $macro_choices {
    lassign $choice inst gate
    if {[pin_arrival $inst clk] - $mean > $macro_clock_offset + 8.0} { lappend late_gates $gate }
}
foreach gate $late_gates { $gate swapMaster $fast_gate }
set fast_gates [llength $late_gates]
if {$fast_gates} {
    estimate_parasitics -placement
    set mean [register_mean [flop_insts]]
}
puts "CTS $fast_gates macro clock gates swapped to SLVT"
dict for {name choice} $macro_choices {
    lassign $choice inst gate
    puts [format "CTS %s clocked %.1f ps after the mean %.1f ps through %s" $name [expr {[pin_arrival $inst clk] - $mean}] $mean [[$gate getMaster] getName]]
}

# INPUT PORT REGISTERS
# Input budgets count from the mean arrival with no hold time outside, so a register clocked after
# the mean needs hold buffers on each input bit, and one far after it leaves the port window. Those
# more than 20 ps late at SS, with setup to spare, are hung higher.
set flops [flop_insts]
set mean [register_mean $flops]
set functional_inputs [get_ports {dec_valid* dec_uop* br_redirect* br_release* ret_free* disp*_credit*}]
set port_inputs [input_port_registers $functional_inputs 60.0]
puts [format "CLOCK register mean %.1f ps, %d input port registers with setup to spare" $mean [llength $port_inputs]]
hang_input_registers $port_inputs $mean [expr {$mean - 40.0}] [expr {$mean + 20.0}] $cts_buffer
detailed_placement
estimate_parasitics -placement
set mean [register_mean $flops]
set offsets {}
foreach inst $port_inputs { lappend offsets [expr {[pin_arrival $inst CLK] - $mean}] }
if {[llength $offsets]} {
    puts [format "CLOCK input port registers from %.1f to %.1f ps off the mean %.1f ps" \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

# SCAN RESTITCH
report_scan_order
restitch_scan $scan_chain_count 5.0
estimate_parasitics -placement
report_scan_order

# The gates and the input port registers moved the register mean, so the constraints are read again
# before the repair.
read_sdc $env(SDC)
free_scan_enable
report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD REPAIR
# Setup gets margin for the routed parasitics. Hold gets a small margin here, and is repaired again
# on extracted parasitics after routing, so that paths are not padded for an estimate.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold -hold_margin 5

# Hold buffers lengthen some near-critical paths, so setup is repaired once more.
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_stage_db $env(OUTPUT)
