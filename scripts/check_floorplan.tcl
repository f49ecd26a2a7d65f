source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc result {ok message} {
    global failures
    if {$ok} { puts "PASS $message" } else { puts "FAIL $message"; incr failures }
}

proc l_utilization {block} {
    set core [$block getCoreArea]
    lassign [notch_box $block] notch_x0 notch_y0 notch_x1 notch_y1
    set notch_in_core [expr {double(min($notch_x1, [$core xMax]) - $notch_x0) * (min($notch_y1, [$core yMax]) - $notch_y0)}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    expr {100.0 * $area / ([$core dx] * double([$core dy]) - $notch_in_core)}
}

# STARTING UTILIZATION
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $env(FLOORPLAN_DB)
set start [l_utilization [[$floorplan_db getChip] getBlock]]
result [expr {abs($start - 100 * $floorplan_utilization) <= 1.0}] \
    [format "starting utilization over the L is %.2f%% (target %.0f%% within 1 point)" $start [expr {100 * $floorplan_utilization}]]
read_db $env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
puts [format "INFO utilization over the L after placement is %.2f%%" [l_utilization $block]]

# OUTLINE
# The floorplan's die is either the rectangle up to the notch's far corner or that rectangle less the
# notch, and later stages keep it.
proc outline_corners {block} {
    set points [[$block getDieAreaPolygon] getPoints]
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
        lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
    }
    return [lsort -unique $corners]
}
set planned [outline_corners [[$floorplan_db getChip] getBlock]]
set rectangle [lsort -unique [list {0 0} [list 0 $notch_y1] [list $notch_x1 $notch_y1] [list $notch_x1 0]]]
set l_shape [lsort -unique [list {0 0} [list 0 $notch_y1] [list $notch_x0 $notch_y1] [list $notch_x0 $notch_y0] \
    [list $notch_x1 $notch_y0] [list $notch_x1 0]]]
if {$planned eq $rectangle} {
    set shape "the rectangle"
} elseif {$planned eq $l_shape} {
    set shape "the L"
} else {
    set shape "neither rectangle nor L"
}
result [expr {$planned in [list $rectangle $l_shape]}] "the floorplan's die is $shape ([llength $planned] corners)"
set outline [outline_corners $block]
result [expr {$outline eq $planned}] "the die keeps the floorplan's outline ([llength $outline] corners)"

# NOTCH
set inside 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0 && [$box xMin] < $notch_x1 && [$box yMin] < $notch_y1} { incr inside }
}
result [expr {$inside == 0}] "no instance in the notch ($inside found)"
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 \
            && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} { set covered 1 }
}
result $covered "a hard placement blockage covers the notch"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    result [expr {$layer in $blocked}] "a routing blockage on $layer covers the notch from its edges"
}
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} { incr rows_inside }
}
result [expr {$rows_inside == 0}] "no row reaches into the notch ($rows_inside found)"


# NOTHING OVER THE NOTCH
# No supply shape, pin or routed wire of the block may cross the notch's two inner edges.
proc over_notch {x0 y0 x1 y1} {
    global notch_x0 notch_y0 notch_x1 notch_y1
    expr {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1}
}
set supply_over {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[over_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend supply_over [format "%s (%.3f %.3f %.3f %.3f)" $net [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
}
result [expr {![llength $supply_over]}] "no supply shape over the notch ([llength $supply_over] found) [lrange $supply_over 0 2]"
set pins_over {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[over_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend pins_over [$bterm getName] }
        }
    }
}
result [expr {![llength $pins_over]}] "no pin shape over the notch ([llength $pins_over] found) [lrange $pins_over 0 4]"

# Routed wires come from the DEF: a segment is its two points widened by half the layer's width, a
# via or patch is its own shapes at the point.
proc via_box {name} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
    if {$via eq "NULL"} { error "the DEF names via $name, which neither the technology nor the block defines" }
    set box {}
    foreach shape [$via getBoxes] {
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq ""} { set box $corners; continue }
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
            [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
    return $box
}
if {[info exists env(DEF)]} {
    set handle [open $env(DEF)]
    set scale 1.0
    set in_nets 0
    set segments 0
    set wires_over {}
    set via_boxes {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set scale [expr {double([$block getDbUnitsPerMicron]) / $units}] }
        if {[regexp {^NETS } $line]} { set in_nets 1; continue }
        if {[regexp {^END NETS} $line]} { break }
        if {!$in_nets || ![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (.*)$} $line -> layer_name rest]} continue
        set layer [[$db getTech] findLayer $layer_name]
        if {$layer eq "NULL"} { error "unknown layer $layer_name in: $line" }
        set half [expr {[$layer getWidth] / 2.0}]
        set rest [string map {( " ( " ) " ) "} [string trimright $rest " ;"]]
        set points {}
        set x ""
        set y ""
        while {[llength $rest]} {
            set rest [lassign $rest token]
            if {$token eq "("} {
                set close [lsearch -exact $rest ")"]
                if {$close < 2} { error "unparsed point in: $line" }
                set values [lrange $rest 0 [expr {$close - 1}]]
                set rest [lrange $rest [expr {$close + 1}] end]
                if {[lindex $values 0] ne "*"} { set x [expr {[lindex $values 0] * $scale}] }
                if {[lindex $values 1] ne "*"} { set y [expr {[lindex $values 1] * $scale}] }
                lappend points [list $x $y]
            } elseif {$token eq "RECT"} {
                if {[lindex $rest 0] ne "(" || [lindex $rest 5] ne ")"} { error "unparsed patch in: $line" }
                lassign [lrange $rest 1 4] a b c d
                set rest [lrange $rest 6 end]
                set box [list [expr {$x + $a * $scale}] [expr {$y + $b * $scale}] [expr {$x + $c * $scale}] [expr {$y + $d * $scale}]]
                incr segments
                if {[over_notch {*}$box]} { lappend wires_over [format "%s patch at (%.3f %.3f)" $layer_name [microns $x] [microns $y]] }
            } elseif {$token eq "TAPER"} {
            } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $token]} {
                if {![dict exists $via_boxes $token]} { dict set via_boxes $token [via_box $token] }
                lassign [dict get $via_boxes $token] a b c d
                incr segments
                if {[over_notch [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]} {
                    lappend wires_over [format "%s at (%.3f %.3f)" $token [microns $x] [microns $y]]
                }
            } else {
                error "unparsed token $token in: $line"
            }
        }
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] ax ay
            lassign [lindex $points $i] bx by
            incr segments
            if {[over_notch [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
                    [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]} {
                lappend wires_over [format "%s from (%.3f %.3f) to (%.3f %.3f)" $layer_name \
                    [microns $ax] [microns $ay] [microns $bx] [microns $by]]
            }
        }
    }
    close $handle
    result [expr {$segments > 0 && ![llength $wires_over]}] \
        "no routed signal shape over the notch ([llength $wires_over] of $segments found) [lrange $wires_over 0 2]"
}

# RAILS OF THE TOP ROW EAST OF THE NOTCH
# The row below the notch's lower edge is left out east of the notch, so the row under it is the top
# one there. Both its rails must run on M1 and M2 to the core's east edge, with vias up to the straps.
set top_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $notch_x0} continue
    if {$top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin]} { set top_row $row }
}
if {$top_row eq ""} {
    result 0 "a row east of the notch"
} else {
    set row_box [$top_row getBBox]
    set east_x0 [expr {max([$row_box xMin], $notch_x0)}]
    foreach edge [list [$row_box yMin] [$row_box yMax]] {
        set found {}
        foreach net {VDD VSS} {
            set covered {}
            set vias 0
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box yMin] >= $edge || [$box yMax] <= $edge} continue
                    if {[$box isVia]} {
                        if {[$box xMin] >= $east_x0} { incr vias }
                    } elseif {[$box xMin] <= $east_x0 && [$box xMax] >= [$row_box xMax]} {
                        lappend covered [[$box getTechLayer] getName]
                    }
                }
            }
            if {"M1" in $covered && "M2" in $covered && $vias > 0} { lappend found "$net with $vias vias" }
        }
        result [expr {[llength $found] == 1}] [format "row %s at y %.3f: the rail at y %.3f east of the notch is %s" \
            [$top_row getName] [microns [$row_box yMin]] [microns $edge] [expr {[llength $found] ? [join $found] : "missing"}]]
    }
}

# PINS
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] }
    }
    return {}
}
set macro_height [[$db findMaster $floorplan_macro_master] getHeight]
set macro_pitch [expr {$macro_height + [dbu $floorplan_macro_gap]}]
set macro_column_bottom [expr {[$core yMax] - [llength $floorplan_map_banks] * $macro_pitch}]
set quarter [expr {[$die dx] / 4.0}]
foreach {interface side patterns} $port_groups {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        incr count
        set box [pin_box $bterm]
        if {$box eq ""} { lappend wrong "$name unplaced"; continue }
        lassign $box x0 y0 x1 y1 layer
        switch $side {
            north { set ok [expr {$y1 == [$die yMax] && $x1 <= $notch_x0 && $layer in $pin_layers_vertical}] }
            notch_south { set ok [expr {$y1 == $notch_y0 && $x0 >= $notch_x0 && $layer in $pin_layers_vertical}] }
            east { set ok [expr {$x1 == [$die xMax] && $y1 <= $notch_y0 && $layer in $pin_layers_horizontal}] }
            west { set ok [expr {$x0 == [$die xMin] && $y1 <= $macro_column_bottom && $layer in $pin_layers_horizontal}] }
            south {
                set cluster [string index $interface end]
                set ok [expr {$y0 == [$die yMin] && $x0 >= $cluster * $quarter && $x1 <= ($cluster + 1) * $quarter \
                    && $layer in $pin_layers_vertical}]
            }
        }
        if {!$ok} { lappend wrong "$name at ([microns $x0], [microns $y0]) on $layer" }
    }
    result [expr {$count > 0 && ![llength $wrong]}] "$count $interface pins on the $side side [lrange $wrong 0 4]"
}

# MACROS
# The floorplan snaps each column to the M3 and M4 tracks, so a macro may stand up to one track pitch
# (48 nm) off the edge it is placed against.
set snap 48
foreach inst [macro_insts $floorplan_macro_master] {
    set bank [bank_number $inst]
    set box [$inst getBBox]
    if {[set slot [lsearch $floorplan_map_banks $bank]] >= 0} {
        set ok [expr {[$inst getOrient] eq "MY" && abs([$box xMin] - [$core xMin]) <= $snap}]
        set where "map bank $bank, MY on the west core edge"
    } else {
        set slot [lsearch $floorplan_free_banks $bank]
        set ok [expr {$slot >= 0 && [$inst getOrient] eq "R0" && abs([$box xMax] - $notch_x0) <= $snap}]
        set where "free-vector bank $bank, R0 against the notch"
    }
    set ok [expr {$ok && abs([$box yMax] - ([$core yMax] - $slot * $macro_pitch)) <= $snap}]
    result $ok "$where, slot $slot from the north edge ([$inst getOrient] at [microns [$box xMin]], [microns [$box yMin]])"
}

# ROUTING LAYERS
result [expr {$signal_layer_min eq "M2" && $signal_layer_max eq "M7" && $supply_layer_max eq "M9"}] \
    "signals route on $signal_layer_min to $signal_layer_max, supplies up to $supply_layer_max"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $bterm]
    if {$box ne "" && [lindex $box 4] in {M1 M8 M9}} { incr high_pins }
}
result [expr {$high_pins == 0}] "no signal pin on M1, M8 or M9 ($high_pins found)"
# Routed wires are read from the DEF's NETS section, because the database's wires are encoded.
set signal_high 0
if {[info exists env(DEF)]} {
    set handle [open $env(DEF)]
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1 }
        if {[regexp {^END NETS} $line]} { set in_nets 0 }
        if {$in_nets && [regexp {(ROUTED|NEW) M[89] } $line]} { incr signal_high }
    }
    close $handle
} else {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { error "routed nets found: give the routed DEF as DEF" }
    }
}
result [expr {$signal_high == 0}] "no signal wire on M8 or M9 ($signal_high found)"
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] { if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] } }
    }
    result [expr {"M8" in $layers && "M9" in $layers}] "$net has straps on M8 and M9"
}

# SCAN CHAINS
# Follow each chain from its scan input through buffers, one scan flop at a time, to its scan output.
proc next_scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $iterm]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $sinks
}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        set sinks [next_scan_sinks $net]
        if {[llength $sinks] != 1} { set end "[llength $sinks] scan sinks after $length flops"; break }
        lassign [lindex $sinks 0] kind sink
        if {$kind eq "port"} { set end [$sink getName]; break }
        incr length
        set net [[[$sink getInst] findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    result [expr {$end eq "scan_out\[$chain\]"}] "chain $chain runs from scan_in\[$chain\] through $length flops to $end"
}
set flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops } }
result [expr {$chained == $flops}] "the chains hold all $flops scan flops ($chained chained)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {[llength $lengths] == $scan_chain_count && $longest > 0 && ($longest - $shortest) <= 0.02 * $longest}] \
    "$scan_chain_count chains of $shortest to $longest flops, within 2%"

if {$failures} {
    puts "CHECK FAIL floorplan: $failures checks failed"
    exit 1
}
puts "CHECK PASS floorplan"
