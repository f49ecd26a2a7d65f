source $env(KIT)
source [file join [file dirname [info script]] settings.tcl]

# The parent reads the kit's cells only for their site, which the rows need.
read_lef $env(TECH_LEF)
foreach lef $kit_cell_lefs { read_lef $lef }
puts "TRIAL read $env(BLOCK) begin"
read_lef $env(BLOCK_LEF)
puts "TRIAL read $env(BLOCK) end"
read_lef $env(BRANCH_LEF)
read_lef $env(SETBACK_LEF)
read_lef $env(INSET_LEF)
read_verilog $env(NETLIST)
link_design $env(TOP)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_block]
set branch_inst [$block findInst u_branch]
set block_master [$block_inst getMaster]

proc microns {dbu} { expr {double($dbu) / $::units} }

# Boxes are lists {x0 y0 x1 y1} in database units. Every instance stands in R0, so placing a box is
# a shift by the instance's origin.
proc placed {inst box} {
    lassign [$inst getOrigin] x y
    list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
}

proc placed_boxes {inst layer_name} {
    set found {}
    foreach box [[$inst getMaster] getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer_name} { lappend found [placed $inst $box] }
    }
    return $found
}

proc shared_area {box boxes} {
    lassign $box x0 y0 x1 y1
    set total 0.0
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        set dx [expr {min($x1, $u1) - max($x0, $u0)}]
        set dy [expr {min($y1, $v1) - max($y0, $v0)}]
        if {$dx > 0 && $dy > 0} { set total [expr {$total + [microns $dx] * [microns $dy]}] }
    }
    return $total
}

proc placed_guide {guide} {
    set box [$guide getBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc touches {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

proc clipped {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    list [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]
}

# The gcells a box touches, as one box on the global router's grid
proc gcells_of {box} {
    global block
    set grid [$block getGCellGrid]
    lassign $box x0 y0 x1 y1
    set span {}
    foreach {low high lines} [list $x0 $x1 [$grid getGridX] $y0 $y1 [$grid getGridY]] {
        set first [lindex $lines 0]
        set last {}
        foreach line $lines {
            if {$line <= $low} { set first $line }
            if {$line >= $high && $last eq {}} { set last $line }
        }
        lappend span $first $last
    }
    lassign $span gx0 gx1 gy0 gy1
    set die [$block getDieArea]
    if {$gx1 eq {}} { set gx1 [$die xMax] }
    if {$gy1 eq {}} { set gy1 [$die yMax] }
    list $gx0 $gy0 $gx1 $gy1
}

# DIE
set width [microns [$block_master getWidth]]
set height [microns [$block_master getHeight]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $kit_site
source $kit_make_tracks
set_routing_layers -signal $signal_layer_min-$signal_layer_max
# The database calls DEF's FIXED status FIRM.
place_inst -name u_block -origin {0 0} -orientation R0 -status FIRM

# FOOTPRINT
# Without an OVERLAP layer in the technology the block's outline is its whole bounding box.
set footprint [placed_boxes $block_inst OVERLAP]
if {[llength $footprint]} {
    puts "TRIAL footprint L, [llength $footprint] OVERLAP boxes"
} else {
    set footprint [list [list 0 0 [$block_master getWidth] [$block_master getHeight]]]
    puts "TRIAL footprint bounding box"
}

# Each placement: legality, the overlaps the trial measures itself, then a global route.
proc try_placement {label master_name x y {route 1}} {
    global block block_inst branch_inst footprint
    set master [[ord::get_db] findMaster $master_name]
    $branch_inst setPlacementStatus PLACED
    if {[$branch_inst getMaster] ne $master} { $branch_inst swapMaster $master }
    place_inst -name u_branch -origin "$x $y" -orientation R0 -status FIRM
    lassign [$branch_inst getOrigin] origin_x origin_y
    set body [list $origin_x $origin_y [expr {$origin_x + [$master getWidth]}] [expr {$origin_y + [$master getHeight]}]]

    puts "TRIAL $label check_placement begin"
    set status pass
    if {[catch {check_placement -verbose} message]} { set status "fail $message" }
    puts "TRIAL $label check_placement $status"

    puts [format "TRIAL %s outline overlap %.1f um2" $label [shared_area $body $footprint]]
    set layers {}
    set worst 0.0
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        set shared [shared_area $body [placed_boxes $block_inst $layer]]
        if {$shared > 0} { lappend layers $layer }
        set worst [expr {max($worst, $shared)}]
    }
    puts [format "TRIAL %s obstruction overlap %.1f um2 on {%s}" $label $worst $layers]

    # The bridge is the stretch of the pins' track between their facing ends, which a wire must cover.
    set covered 0
    set abutted 0
    set bridged 0
    set pins 0
    foreach net [$block getNets] {
        set shapes {}
        foreach iterm [$net getITerms] {
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set box [lindex [$mpin getGeometry] 0]
            dict set shapes [[$iterm getInst] getName] [list [[$box getTechLayer] getName] [placed [$iterm getInst] $box]]
        }
        incr pins
        if {[$net isConnectedByAbutment]} { incr abutted }
        lassign [dict get $shapes u_branch] layer branch_pin
        lassign [dict get $shapes u_block] block_layer block_pin
        set obstruction [placed_boxes $block_inst $layer]
        if {[shared_area $branch_pin $obstruction] > 0} { incr covered }
        set bridge [list [expr {max([lindex $branch_pin 0], [lindex $block_pin 0])}] [lindex $block_pin 3] \
            [expr {min([lindex $branch_pin 2], [lindex $block_pin 2])}] [lindex $branch_pin 1]]
        if {$layer eq $block_layer && [shared_area $bridge $obstruction] > 0} { incr bridged }
    }
    puts "TRIAL $label pins $pins under block obstruction $covered connected by abutment $abutted bridge obstructed $bridged"

    if {!$route} { return }
    puts "TRIAL $label global_route begin"
    global_route -verbose -allow_congestion -congestion_report_file $::env(WORK)/congestion_$label.rpt
    puts "TRIAL $label global_route end"

    # A net is reached when its guides on a pin's layer touch every one of its pins.
    set reached 0
    foreach net [$block getNets] {
        set guides {}
        foreach guide [$net getGuides] { lappend guides [list [[$guide getLayer] getName] [placed_guide $guide]] }
        set touched 1
        foreach iterm [$net getITerms] {
            set hit 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set pin_box [placed [$iterm getInst] $box]
                    foreach guide $guides {
                        lassign $guide layer guide_box
                        if {$layer eq [[$box getTechLayer] getName] && [touches $pin_box $guide_box]} { set hit 1 }
                    }
                }
            }
            if {!$hit} { set touched 0 }
        }
        incr reached $touched
    }
    puts "TRIAL $label guides reach $reached of [llength [$block getNets]] nets"

    # The gcell that holds a block pin straddles the notch's edge, so its guides always lie partly
    # over the L. Only guide area beyond that gcell means the router went through the block.
    set over_nets 0
    set over_area 0.0
    set beyond_nets 0
    set beyond_area 0.0
    set layers {}
    foreach net [$block getNets] {
        set block_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $block_inst} { continue }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] { lappend block_pins [gcells_of [placed $block_inst $box]] }
            }
        }
        set over 0.0
        set beyond 0.0
        foreach guide [$net getGuides] {
            set box [placed_guide $guide]
            set shared [shared_area $box $::block_l]
            if {$shared <= 0} { continue }
            set layer [[$guide getLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
            set inside 0.0
            foreach gcell $block_pins { set inside [expr {$inside + [shared_area [clipped $box $gcell] $::block_l]}] }
            set over [expr {$over + $shared}]
            set beyond [expr {$beyond + max(0.0, $shared - $inside)}]
        }
        if {$over > 0} { incr over_nets }
        if {$beyond > 1e-6} { incr beyond_nets }
        set over_area [expr {$over_area + $over}]
        set beyond_area [expr {$beyond_area + $beyond}]
    }
    puts [format "TRIAL %s guides over the L %d nets %.2f um2 on {%s}, beyond the block pins' gcells %d nets %.2f um2" \
        $label $over_nets $over_area [lsort $layers] $beyond_nets $beyond_area]

    # Gcell size and the guides of the first net
    set grid [$block getGCellGrid]
    lassign [$grid getGridX] x0 x1
    lassign [$grid getGridY] y0 y1
    set net [$block findNet [lindex [lsort [lmap net [$block getNets] { $net getName }]] 0]]
    set boxes {}
    foreach guide [$net getGuides] {
        lappend boxes [[$guide getLayer] getName] {*}[lmap value [placed_guide $guide] { format %.3f [microns $value] }]
    }
    puts [format "TRIAL %s gcells %.3f x %.3f um, guides of %s: %s" $label [microns [expr {$x1 - $x0}]] \
        [microns [expr {$y1 - $y0}]] [$net getName] $boxes]
}

# PLACEMENTS
# The control stands the branch unit on the L, where any placement check must fail.
set branch_master [[ord::get_db] findMaster branch_unit]
set notch_x [expr {$width - [microns [$branch_master getWidth]]}]
set notch_y [expr {$height - [microns [$branch_master getHeight]]}]
set setback [[ord::get_db] findMaster branch_unit_setback]

# The L is the die less the notch, whether or not the technology keeps the OVERLAP footprint.
set corner_x [expr {[$block_master getWidth] - [$branch_master getWidth]}]
set corner_y [expr {[$block_master getHeight] - [$branch_master getHeight]}]
set block_l [list [list 0 0 [$block_master getWidth] $corner_y] [list 0 $corner_y $corner_x [$block_master getHeight]]]

try_placement notch branch_unit $notch_x $notch_y
try_placement control branch_unit 0 0 0
if {[$setback getWidth] < [[$branch_inst getMaster] getWidth] || [$setback getHeight] < [[$branch_inst getMaster] getHeight]} {
    try_placement setback branch_unit_setback [expr {$width - [microns [$setback getWidth]]}] \
        [expr {$height - [microns [$setback getHeight]]}]
} else {
    puts "TRIAL setback none"
}
try_placement inset branch_unit_inset $notch_x $notch_y
puts "TRIAL done"
