source [file join [file dirname [info script]] common.tcl]

read_kit_views
read_verilog $env(NETLIST)
link_design rename_stage

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# AREA OF THE NETLIST
set macro_master [$db findMaster $floorplan_macro_master]
set macro_width [expr {[$macro_master getWidth] / 1000.0}]
set macro_height [expr {[$macro_master getHeight] / 1000.0}]
set logic_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
    if {[dict exists $scan_swap [$master getName]]} { incr flops }
}

# The outline is frozen with the RTL: once recorded, the first synthesis sets it, whatever later netlists need.
if {[info exists env(OUTLINE)] && [file exists $env(OUTLINE)]} {
    source $env(OUTLINE)
    set logic_area $outline_logic_area
    set flops $outline_flops
}

# OUTLINE
set flop_area [expr {[[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth] * [[$db findMaster DFFHQNx1_ASAP7_75t_L] getHeight] / 1.0e6}]
set scan_flop_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] * [[$db findMaster SDFHx1_ASAP7_75t_L] getHeight] / 1.0e6}]
set tap_master [$db findMaster $kit_tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1.0e6}]
set scan_area [expr {$flops * ($scan_flop_area - $flop_area)}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set l_area [expr {($logic_area + $scan_area + $tap_total + $macro_area) / $floorplan_utilization}]
    set side [expr {sqrt(4.0 / 3.0 * $l_area)}]
    set rows [expr {$side / $row_height}]
    set tap_total [expr {$rows * 0.75 * ($side / $tap_distance + 3) * $tap_area}]
}
set core_width [expr {ceil($side / (2 * $site_width)) * 2 * $site_width}]
set core_height [expr {ceil($side / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]
set core_x0 $floorplan_margin
set core_y0 $floorplan_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set notch_x0 [expr {$core_x0 + $core_width / 2}]
set notch_y0 [expr {$core_y0 + $core_height / 2}]

puts [format "OUTLINE logic %.1f um2, scan %.1f um2, taps %.1f um2, macros %.1f um2 (%d flops)" \
    $logic_area $scan_area $tap_total $macro_area $flops]
puts [format "OUTLINE L area %.1f um2 at %.0f%%, core %.3f x %.3f um, notch from (%.3f, %.3f)" \
    $l_area [expr {100 * $floorplan_utilization}] $core_width $core_height $notch_x0 $notch_y0]

# SHAPE
if {[info exists env(FLOORPLAN_SHAPE)] && $env(FLOORPLAN_SHAPE) ne ""} { set floorplan_shape $env(FLOORPLAN_SHAPE) }
switch $floorplan_shape {
    rectangle {
        set die_area [list 0 0 $die_width $die_height]
        set core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
    }
    L {
        set die_area [list 0 0 $die_width 0 $die_width $notch_y0 $notch_x0 $notch_y0 $notch_x0 $die_height 0 $die_height]
        set core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y0 $notch_x0 $notch_y0 $notch_x0 $core_y1 $core_x0 $core_y1]
    }
    default { error "floorplan_shape is $floorplan_shape, not rectangle or L" }
}
puts "OUTLINE shape $floorplan_shape"

initialize_floorplan -site $kit_site -die_area $die_area -core_area $core_area
source $kit_make_tracks

foreach {name value} [list notch_x0 [dbu $notch_x0] notch_y0 [dbu $notch_y0] notch_x1 [dbu $die_width] notch_y1 [dbu $die_height]] {
    odb::dbIntProperty_create $block $name $value
}

# NOTCH
# Rows that reach the notch end at its west edge. So does the row below its lower edge, because the
# rail on that edge and the rail pins of that row's cells lie half their width (9 nm) over it, and
# nothing of the block may enter the notch. For the L, initialize_floorplan makes no rows in the notch
# and covers it with a placement blockage and obstructions on every layer.
set notch_row_y [dbu [expr {$notch_y0 - $row_height}]]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] < $notch_row_y || [[$row getBBox] xMax] <= [dbu $notch_x0]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([dbu $notch_x0] - [lindex $origin 0]) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}
if {$floorplan_shape eq "rectangle"} {
    create_blockage -region [list $notch_x0 $notch_y0 $die_width $die_height]
}

# The routing blockages cover the notch from its edges. The L needs them too, because its pins and
# grid are made while the die is the bounding rectangle, and setting the die outline replaces the
# obstructions that initialize_floorplan made.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
        [dbu $notch_x0] [dbu $notch_y0] [dbu $die_width] [dbu $die_height]
}

# MACROS
# Map banks stand in a column on the west core edge, mirrored so that their pins face east.
# Free-vector banks stand against the notch, unmirrored with their pins facing west.
set macros [macro_insts $floorplan_macro_master]
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m3_track_x0 [expr {[lindex [$m3_grid getGridX] 0] / 1000.0}]
set m3_track_pitch [expr {([lindex [$m3_grid getGridX] 1] - [lindex [$m3_grid getGridX] 0]) / 1000.0}]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_track_y0 [expr {[lindex [$m4_grid getGridY] 0] / 1000.0}]
set m4_track_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / 1000.0}]
set macro_pin_size 0.024                  ;# um, M4 pin squares of the macro
set macro_pin_y 0.060                     ;# um, centre of the lowest pin above the macro's lower edge
set macro_pin_access 0.017                ;# um, M3 track inside the pin from its edge
if {[llength $macros] != [llength $floorplan_map_banks] + [llength $floorplan_free_banks]} {
    error "expected [expr {[llength $floorplan_map_banks] + [llength $floorplan_free_banks]}] $floorplan_macro_master instances, found [llength $macros]"
}
foreach inst $macros {
    set bank [bank_number $inst]
    if {[set slot [lsearch $floorplan_map_banks $bank]] >= 0} {
        set x $core_x0
        set orient MY
        set pin_room [list [expr {$x + $macro_width}] [expr {$x + $macro_width + $floorplan_pin_room}]]
    } elseif {[set slot [lsearch $floorplan_free_banks $bank]] >= 0} {
        set x [expr {$notch_x0 - $macro_width}]
        set orient R0
        set pin_room [list [expr {$x - $floorplan_pin_room}] $x]
    } else {
        error "bank $bank of [$inst getName] has no column"
    }
    set y [expr {$core_y1 - ($slot + 1) * $macro_height - $slot * $floorplan_macro_gap}]

    # The macro pins are 24 nm squares on M4 at the pin edge. Each must cross an M3 track, or the router
    # finds no access to some of them (DRT-0255 on the unmirrored column), and sits on an M4 track.
    set pin_edge [expr {$orient eq "MY" ? $x + $macro_width - $macro_pin_size : $x}]
    set track [expr {$m3_track_x0 + floor(($pin_edge + $macro_pin_access - $m3_track_x0) / $m3_track_pitch + 1e-6) * $m3_track_pitch}]
    set x [expr {$x + $track - $macro_pin_access - $pin_edge}]
    set y [expr {$m4_track_y0 - $macro_pin_y + floor(($y + $macro_pin_y - $m4_track_y0) / $m4_track_pitch + 1e-6) * $m4_track_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    create_blockage -region [list [lindex $pin_room 0] $y [lindex $pin_room 1] [expr {$y + $macro_height}]] -max_density 50
}

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $floorplan_row_halo -halo_width_y $floorplan_row_halo

# PINS
set ports_of {}
foreach {interface side patterns} $port_groups {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    if {![llength $names]} { error "interface $interface matches no port" }
    dict set ports_of $interface [lsort -dictionary -unique $names]
}

# Branch-unit pins sit on the notch's lower edge, which is inside the rectangle die, so they are placed
# one by one on M5 tracks.
set branch_pins [dict get $ports_of branch]
set step [expr {($die_width - $notch_x0 - 4.0) / [llength $branch_pins]}]
set index 0
foreach name $branch_pins {
    set x [expr {$notch_x0 + 2.0 + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$notch_y0 - 0.1}]] -pin_size {0.024 0.2}
    incr index
}

set macro_column_bottom [expr {$core_y1 - [llength $floorplan_map_banks] * ($macro_height + $floorplan_macro_gap)}]
set quarter [expr {$die_width / 4.0}]
set_io_pin_constraint -pin_names [dict get $ports_of decode] -region top:[expr {$core_x0}]-[expr {$notch_x0 - 1.0}]
set_io_pin_constraint -pin_names [dict get $ports_of retire] -region right:[expr {$core_y0}]-[expr {$notch_y0 - 1.0}]
set_io_pin_constraint -pin_names [dict get $ports_of test] -region left:[expr {$core_y0}]-[expr {$macro_column_bottom - 2.0}]
foreach cluster {0 1 2 3} {
    set_io_pin_constraint -pin_names [dict get $ports_of cluster$cluster] \
        -region bottom:[expr {$cluster * $quarter + 0.5}]-[expr {($cluster + 1) * $quarter - 0.5}]
}

# On the L die, place_pins stops with a vector range error as soon as a pin has a region constraint.
# The pins are therefore placed on the bounding rectangle, where the notch obstructions keep them off
# the notch, and the L is set again afterwards.
set outline [$block getDieAreaPolygon]
if {$floorplan_shape eq "L"} { $block setDieArea [$block getDieArea] }
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.096
if {$floorplan_shape eq "L"} { $block setDieArea $outline }

write_stage_db $env(OUTPUT)
