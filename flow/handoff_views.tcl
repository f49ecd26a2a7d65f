source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
set block [ord::get_db_block]
set output $env(OUTPUT)
file mkdir $output

# NETLISTS
write_verilog $output/rename_stage.v
write_verilog -include_pwr_gnd $output/rename_stage_pg.v

# OUTLINE
# The notch's routing blockages start at its edges. scripts/abstract_lef.py would also obstruct a band
# between the edges and the blockages, if the floorplan left one.
set die [$block getDieArea]
lassign [lmap value [notch_box] { microns $value }] notch_x0 notch_y0 notch_x1 notch_y1
set clear {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend clear [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set clear [lsort -unique $clear]
if {[llength $clear] != 1} { error "expected one routing blockage box over the notch, found: $clear" }
set handle [open $env(OUTLINE) w]
puts $handle "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $handle "notch $notch_x0 $notch_y0 $notch_x1 $notch_y1"
puts $handle "clear [lindex $clear 0]"
close $handle

# ABSTRACT
# The blockages are removed in this session only, so that the raw abstract has no obstruction over
# the notch. Those that initialize_floorplan made for the L are reserved to the tool and stay.
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $env(RAW_LEF)
