source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
set output $env(OUTPUT)
file mkdir $output
read_timing_libs SS
source $kit_set_rc

# CELLS AND UTILIZATION OVER THE L
# Standard cells, taps and macros over the core less the notch, as at placement. Fill is left out.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [notch_box] notch_x0 notch_y0 notch_x1 notch_y1
set notch_in_core [expr {double(min($notch_x1, [$core xMax]) - $notch_x0) * (min($notch_y1, [$core yMax]) - $notch_y0)}]
set l_area [expr {([$core dx] * double([$core dy]) - $notch_in_core) / 1.0e6}]
set cell_area 0.0
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        incr fill
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / 1.0e6}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr cells }
}
puts [format "FINAL %d cells without taps, macros and fill, %d fill cells" $cells $fill]
puts [format "FINAL utilization %.1f%% over the L (%.1f um2 of cells, taps and macros in %.1f um2)" \
    [expr {100 * $cell_area / $l_area}] $cell_area $l_area]

# LAYOUT AND NETLIST
write_db $output/rename_stage.odb
write_def $output/rename_stage.def
write_verilog $output/rename_stage.v

# ABSTRACT
# The abstract covers each used layer with one obstruction over the whole die, notch included. The
# obstructions are cut back to the L so that the top can route through the notch. Those that
# initialize_floorplan made over the notch of the L are reserved to the tool and stay, and the cut
# drops them.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_abstract_lef $output/rename_stage.lef
set notch [lmap value [notch_box] { microns $value }]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set handle [open $output/rename_stage.lef]
set lines [split [read $handle] \n]
close $handle
set handle [open $output/rename_stage.lef w]
set in_obstruction 0
set cut 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x1 > $notch_x0 && $y1 > $notch_y0} {
        if {$y0 < $notch_y0} { puts $handle "${indent}RECT $x0 $y0 $x1 $notch_y0 ;" }
        if {$x0 < $notch_x0} { puts $handle "${indent}RECT $x0 [expr {max($y0, $notch_y0)}] $notch_x0 $y1 ;" }
        incr cut
        continue
    }
    if {[string trim $line] eq "END"} { set in_obstruction 0 }
    puts $handle $line
}
close $handle
puts "FINAL abstract: $cut obstructions cut back to the L"

# PARASITICS
# ASAP7 has one set of extraction rules, used for every corner.
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $output/rename_stage.spef

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it
# is read, so it is read on the extracted parasitics. write_sdc names that register as the reference pin.
read_spef $output/rename_stage.spef
set ::clock_tree_built 1
read_sdc $env(SDC)
write_sdc -no_timestamp $output/rename_stage.sdc

# The timing views are written without the port drivers, which would otherwise be counted into every
# arc of the view. The top adds its own drivers.
set handle [open $output/rename_stage.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $output/rename_stage_model.sdc w]
foreach line $lines {
    if {![string match set_driving_cell* $line]} { puts $handle $line }
}
close $handle
