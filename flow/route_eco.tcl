source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] markers.tcl]
source [file join [file dirname [info script]] port_registers.tcl]

source [file join [file dirname [info script]] rvt_libs.tcl]

read_db $env(INPUT)
file mkdir $env(REPORTS)
set block [ord::get_db_block]

# CORNERS
# Setup is judged at SS and hold at SS and FF, each on its own extracted parasitics. The RVT logic
# libraries are read for the hold swaps below.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $kit_libs($corner) $kit_macro_libs [rvt_logic_libs $corner]] { read_liberty -corner $corner $lib }
}
set ::clock_tree_built 1
read_sdc $env(SDC)
source $kit_set_rc
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_flow_dont_use
free_scan_enable

set setup_margin 3.0                      ;# ps
set hold_margin 7.0                       ;# ps, so that the block keeps 6 ps at FF for a flat top
set rules $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc extract {tag} {
    global rules
    extract_parasitics -ext_model_file $rules
    set ::spef $::env(REPORTS)/$tag.spef
    write_spef $::spef
    foreach corner {SS FF} { read_spef -corner $corner $::spef }
}

proc corner_slack {corner min_max} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc report_eco {tag} {
    puts [format "ECO %s setup SS %.1f ps TNS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $tag \
        [corner_slack SS max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [corner_slack SS min] [corner_slack FF min]]
}

extract eco_routed
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read. Read before the extracted parasitics, it picked one that was off the mean: in run rel-2 this
# step read hold at FF 4.3 ps worse than signoff did. So the SDC is read again here.
read_sdc $env(SDC)
free_scan_enable
report_eco "routed"

# VT SWAPS
# A cell and its twins of the other threshold voltages share footprint and pins, so swapping them
# moves no wire. The swaps are made here by master, not by repair_timing, whose own parasitic
# updates took up the wires of the 18 nets on its five swapped cells in full-1. An edit to the block
# needs the global router's incremental mode open, or its callbacks crash; the mode is never closed,
# since closing it routes the edited nets globally again and takes up their wires.
global_route -start_incremental

proc twin_master {master_name from to} {
    if {![regexp "^(\\w+)_ASAP7_75t_$from\$" $master_name -> base]} { return "" }
    if {[regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} $base]} { return "" }
    set name ${base}_ASAP7_75t_$to
    if {![llength [get_lib_cells -quiet */$name]]} { return "" }
    return [[ord::get_db] findMaster $name]
}

# Output pins of each path, read before any other timing query, since that makes the paths stale.
proc path_outputs {path_ends} {
    set paths {}
    foreach path_end $path_ends {
        set outputs {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                lappend outputs [list [get_full_name $pin] [expr {$previous eq "" ? 0.0 : $arrival - $previous}]]
            }
            set previous $arrival
        }
        lappend paths $outputs
    }
    return $paths
}

# A swap drops the parasitics of the nets on the cell's pins. Their wires are unchanged, so the
# extracted file is read again after each round.
set ::swapped {}
proc swap_all {chosen tag} {
    dict for {name choice} $chosen {
        lassign $choice inst master
        puts "ECO $tag swap $name [[$inst getMaster] getName] to [$master getName]"
        $inst swapMaster $master
        dict set ::swapped [$inst getName] [$master getName]
    }
    if {[dict size $chosen]} {
        foreach corner {SS FF} { read_spef -corner $corner $::spef }
    }
}

# PORT REGISTER CLOCKS
# Registers on port paths must clock within 5% of the period (62.5 ps) of the register mean at every
# corner. A late one gets the lowest LVT buffer above it on its branch swapped to SLVT, which speeds
# that branch alone, until it is inside the limit at SS with a margin for the other corners.
proc register_mean {} {
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} { return [$other getInst] }
    }
    return NULL
}

proc clock_swaps {offset_limit} {
    set registers [dict keys [port_registers]]
    set swaps 0
    for {set round 1} {$round <= 6} {incr round} {
        set mean [register_mean]
        set chosen {}
        set late 0
        foreach name $registers {
            set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
            if {$offset <= $offset_limit} continue
            incr late
            set iterm [[sta::sta_to_db_pin [get_pins $name/CLK]] getInst]
            set iterm [$iterm findITerm CLK]
            while {1} {
                set driver [clock_driver $iterm]
                if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
                set master [twin_master [[$driver getMaster] getName] L SL]
                if {$master ne ""} {
                    dict set chosen [$driver getName] [list $driver $master]
                    break
                }
                set iterm [$driver findITerm A]
            }
        }
        puts [format "ECO clock round %d: mean %.1f ps, %d port registers over %.1f ps" $round $mean $late $offset_limit]
        swap_all $chosen clock
        incr swaps [dict size $chosen]
        if {![dict size $chosen]} break
    }
    return $swaps
}
set clock_swaps [clock_swaps 50.0]
puts "ECO $clock_swaps clock buffers swapped to SLVT for port registers"
report_eco "after clock swaps"

# MACRO CLOCKS
# The leaves that clock the macros arrive 10 to 17 ps later against the register mean on extracted
# parasitics than on the tree's estimate (run rel-4), which put the macros up to 95 ps after the mean
# at SS, against release 1.1's 30 to 78 ps in its final database. A macro clocked more than
# macro_offset_limit after the mean gets the lowest LVT buffer above its gate swapped to SLVT, and
# its gate too if that is still LVT, until it is inside the limit.
set macro_offset_limit 75.0   ;# ps after the register mean at SS
proc macro_clock_swaps {offset_limit} {
    global floorplan_macro_master
    set swaps 0
    for {set round 1} {$round <= 6} {incr round} {
        set mean [register_mean]
        set chosen {}
        set late 0
        foreach inst [macro_insts $floorplan_macro_master] {
            set offset [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $mean}]
            puts [format "ECO macro round %d: %s clocked %.1f ps after the mean" $round [$inst getName] $offset]
            if {$offset <= $offset_limit} continue
            incr late
            set iterm [$inst findITerm clk]
            while {1} {
                set driver [clock_driver $iterm]
                if {$driver eq "NULL"} break
                set master_name [[$driver getMaster] getName]
                if {[string match ICG* $master_name]} {
                    if {[regexp {^(ICG\w+)_ASAP7_75t_L$} $master_name -> base]} {
                        dict set chosen [$driver getName] [list $driver [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]]
                        break
                    }
                    set iterm [$driver findITerm CLK]
                    continue
                }
                if {![string match BUF* $master_name]} break
                set master [twin_master $master_name L SL]
                if {$master ne ""} {
                    dict set chosen [$driver getName] [list $driver $master]
                    break
                }
                set iterm [$driver findITerm A]
            }
        }
        puts [format "ECO macro round %d: mean %.1f ps, %d macros over %.1f ps" $round $mean $late $offset_limit]
        swap_all $chosen clock
        incr swaps [dict size $chosen]
        if {![dict size $chosen]} break
    }
    return $swaps
}
set macro_swaps [macro_clock_swaps $macro_offset_limit]
puts "ECO $macro_swaps clock cells swapped to SLVT for the macro clocks"
report_eco "after macro clock swaps"

# Setup: on each failing path, the slowest LVT cell with an SLVT twin becomes SLVT. A path that ends
# on the enable of an LVT clock gate also gets the gate's SLVT twin, whose enable setup time is
# shorter: at global route in rel-5 the dispatch lanes' gates read -13.2 ps on their enables, from
# br_redirect_ckpt through cells already SLVT, and none of them failed with SLVT gates. The gated
# registers then clock a few ps earlier, which the hold swaps below see.
proc gate_endpoints {path_ends} {
    set gates {}
    foreach path_end $path_ends {
        set pin [sta::sta_to_db_pin [get_property $path_end endpoint]]
        if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "ENA"} continue
        set inst [$pin getInst]
        if {[regexp {^(ICG\w+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
            set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$master ne "NULL"} { dict set gates [$inst getName] [list $inst $master] }
        }
    }
    return $gates
}

proc setup_swaps {setup_margin} {
    set swaps 0
    for {set round 1} {$round <= 30} {incr round} {
        set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
        if {![llength $path_ends]} break
        set chosen [gate_endpoints $path_ends]
        foreach outputs [path_outputs $path_ends] {
            set best ""
            set best_delay -1.0
            foreach entry $outputs {
                lassign $entry name delay
                set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
                if {[twin_master [[$inst getMaster] getName] L SL] eq ""} continue
                if {$delay > $best_delay} {
                    set best $inst
                    set best_delay $delay
                }
            }
            if {$best ne "" && ![dict exists $chosen [$best getName]]} {
                dict set chosen [$best getName] [list $best [twin_master [[$best getMaster] getName] L SL]]
            }
        }
        swap_all $chosen setup
        incr swaps [dict size $chosen]
        if {![dict size $chosen]} break
    }
    return $swaps
}
set swaps [setup_swaps $setup_margin]
puts "ECO $swaps cells swapped to SLVT for setup"
report_eco "after setup swaps"

# SLEW SWAPS
# A pin over 90% of its slew limit at SS gets its driver swapped to the faster twin (LVT to SLVT,
# RVT to LVT), flops included.
proc faster_master {master_name} {
    if {[regexp {^(SDFH\w+)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
        set name ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
        if {![llength [get_lib_cells -quiet */$name]]} { return "" }
        return [[ord::get_db] findMaster $name]
    }
    set master [twin_master $master_name R L]
    if {$master eq ""} { set master [twin_master $master_name L SL] }
    return $master
}

# Pins over the session's slew limit, from report_check_types written to the named report.
proc slew_violators {report} {
    sta::redirect_file_begin $report
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set handle [open $report]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    close $handle
    return $pins
}

proc slew_swaps {limit} {
    set swaps 0
    set_max_transition $limit [current_design]
    for {set round 1} {$round <= 5} {incr round} {
        set pins [slew_violators $::env(REPORTS)/eco_slew_$round.txt]
        set chosen {}
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [[sta::sta_to_db_pin $driver] getInst]
                set master [faster_master [[$inst getMaster] getName]]
                if {$master ne "" && ![dict exists $chosen [$inst getName]]} {
                    dict set chosen [$inst getName] [list $inst $master]
                }
            }
        }
        puts "ECO slew round $round: [llength $pins] pins over $limit ps, [dict size $chosen] drivers to swap"
        swap_all $chosen slew
        incr swaps [dict size $chosen]
        if {![dict size $chosen]} break
    }
    return $swaps
}
set slew_swaps [slew_swaps 288.0]
puts "ECO $slew_swaps drivers swapped to a faster twin for slew"
report_eco "after slew swaps"

# SLEW SPLITS
# Load pins still over the bar after the swaps sit on nets whose driver has no faster twin. In rel-5
# they were the far pins of resistive routed nets: two nets over signoff's 320 ps, among them a
# 74-pin branch of the scan enable tree whose BUFx12f_SL gave 81 ps at its output and 343 ps at the
# far SE pins, and a third over this 288 ps bar. Each such net is listed with its pins over the bar,
# and flow/route_apply.tcl gives those pins a buffer of their own beside them and routes the changed
# nets again.
set splits {}
foreach name [slew_violators $env(REPORTS)/eco_slew_left.txt] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $splits $net] || [lsearch -exact [dict get $splits $net] $name] < 0} { dict lappend splits $net $name }
}
set handle [open $env(SPLITS) w]
dict for {net names} $splits { puts $handle [list $net $names] }
close $handle
puts "ECO [dict size $splits] nets to split for slew, [llength [concat {*}[dict values $splits]]] pins"

# HOLD SWAPS
# Hold is repaired without wires too: the first cell on a short path, the launching flop included,
# that has a slower twin (SLVT to LVT, LVT to RVT) becomes it, where the setup slack through it is at
# least 15 ps over the margin.
proc slower_master {master_name} {
    # A scan flop that launches straight into the next one's scan input is the only cell on that path.
    if {[regexp {^(SDFH\w+)_ASAP7_75t_L$} $master_name -> base]} {
        set name ${base}_ASAP7_75t_R
        if {![llength [get_lib_cells -quiet */$name]]} { return "" }
        return [[ord::get_db] findMaster $name]
    }
    set master [twin_master $master_name SL L]
    if {$master eq ""} { set master [twin_master $master_name L R] }
    return $master
}

proc hold_swaps {hold_margin setup_margin} {
    set swaps 0
    for {set round 1} {$round <= 30} {incr round} {
        set path_ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
        if {![llength $path_ends]} break
        set chosen {}
        foreach outputs [path_outputs $path_ends] {
            # The launching flop, which all its paths share, comes last.
            set ordered [concat [lrange $outputs 1 end] [lrange $outputs 0 0]]
            foreach entry $ordered {
                set pin [get_pins [lindex $entry 0]]
                set inst [[sta::sta_to_db_pin $pin] getInst]
                if {[dict exists $chosen [$inst getName]]} break
                set master [slower_master [[$inst getMaster] getName]]
                if {$master eq ""} continue
                if {[sta::time_sta_ui [get_property $pin slack_max]] < $setup_margin + 15.0} continue
                dict set chosen [$inst getName] [list $inst $master]
                break
            }
        }
        swap_all $chosen hold
        incr swaps [dict size $chosen]
        if {![dict size $chosen]} break
    }
    return $swaps
}
set hold_swaps [hold_swaps $hold_margin $setup_margin]
puts "ECO $hold_swaps cells swapped to a slower twin for hold"
report_eco "after hold swaps"

# MOVES WITH WIRES
# Sizing and buffering after routing stay out: routing the few edited nets of full-1 against the
# routed block ran the router's whole first pass and reported over a million markers at 30% of it
# (runs/closure.rst). What the swaps leave is listed as a miss.
if {[corner_slack SS max] < 0 || [corner_slack SS min] < 0 || [corner_slack FF min] < 0} {
    puts "ECO timing left unrepaired after the swaps"
}

if {$swaps || $hold_swaps || $clock_swaps || $slew_swaps} {
    extract eco_repaired
    report_eco "repaired"
}

# SWAP LIST
# Extraction rewrites the routed wires in this session's database and drops the router's patches
# (full-2's first ECO lost thousands of min-area patches), so the swaps are written out here and
# applied by flow/route_apply.tcl to the routed database as it was read.
set handle [open $env(SWAPS) w]
dict for {name master} $::swapped { puts $handle [list $name $master] }
close $handle
puts "ECO [dict size $::swapped] swaps written to $env(SWAPS)"
