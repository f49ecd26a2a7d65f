source [file join [file dirname [info script]] .. flow common.tcl]

read_db $env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GCELLS
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "the database has no global-route grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc cell_index {edges value} {
    set index [lsearch -sorted -integer -bisect $edges $value]
    return [expr {max(0, min($index, [llength $edges] - 2))}]
}

# DEMAND
# Each net counts once in every gcell that its route guides cover on a layer.
set demand [dict create]
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set seen [dict create]
    foreach guide [$net getGuides] {
        incr guides
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        set x0 [cell_index $grid_x [expr {[$box xMin] + 1}]]
        set x1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
        set y0 [cell_index $grid_y [expr {[$box yMin] + 1}]]
        set y1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} { dict set seen "$level,$x,$y" 1 }
        }
    }
    foreach key [dict keys $seen] { dict incr demand $key }
}
if {$guides == 0} { error "the database has no route guides" }

# CAPACITY
# Tracks of the layer's preferred direction in each gcell. The global router's adjustments are not
# taken off, so a usage of 0.6 on M2 already fills what the router lets itself use there.
set tracks [dict create]
set first [[$tech findLayer $signal_layer_min] getRoutingLevel]
set last [[$tech findLayer $signal_layer_max] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $first || [$layer getRoutingLevel] > $last} continue
    set track_grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set edges [expr {$horizontal ? $grid_y : $grid_x}]
    set coordinates [lsort -integer [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set low [lsearch -sorted -integer -bisect $coordinates [expr {[lindex $edges $index] - 1}]]
        set high [lsearch -sorted -integer -bisect $coordinates [expr {[lindex $edges [expr {$index + 1}]] - 1}]]
        dict set tracks "[$layer getRoutingLevel],$index" [expr {$high - $low}]
    }
    dict set level_name [$layer getRoutingLevel] [$layer getName]
    dict set level_horizontal [$layer getRoutingLevel] $horizontal
}

# USAGE
set output [open $env(OUTPUT) w]
puts $output "x0,y0,x1,y1,usage,layer"
set worst 0.0
set over 0
for {set x 0} {$x < [llength $grid_x] - 1} {incr x} {
    for {set y 0} {$y < [llength $grid_y] - 1} {incr y} {
        set peak 0.0
        set peak_layer -
        dict for {level name} $level_name {
            if {![dict exists $demand "$level,$x,$y"]} continue
            set capacity [dict get $tracks "$level,[expr {[dict get $level_horizontal $level] ? $y : $x}]"]
            set usage [expr {$capacity > 0 ? double([dict get $demand "$level,$x,$y"]) / $capacity : 10.0}]
            if {$usage > $peak} {
                set peak $usage
                set peak_layer $name
            }
        }
        if {$peak > 1.0} { incr over }
        set worst [expr {max($worst, $peak)}]
        puts $output [format "%.3f,%.3f,%.3f,%.3f,%.3f,%s" [microns [lindex $grid_x $x]] [microns [lindex $grid_y $y]] \
            [microns [lindex $grid_x [expr {$x + 1}]]] [microns [lindex $grid_y [expr {$y + 1}]]] $peak $peak_layer]
    }
}
close $output
puts [format "CONGESTION %d guides, worst gcell usage %.2f, %d gcells above 1.0" $guides $worst $over]
