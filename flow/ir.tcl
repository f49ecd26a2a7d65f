source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
read_timing_libs TT
read_sdc $env(SDC)
source $kit_set_rc
set block [ord::get_db_block]
file mkdir $env(REPORTS)

# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# MACRO POWER
foreach inst [macro_insts $floorplan_macro_master] {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir_macro_power
}

# SOURCES
# The block is fed through microbump pads on M9 in a checkerboard, VDD and VSS alternating at the bump pitch
# over the L. Each pad feeds the M9 straps of its net that it covers, at points every 2 um under the pad.
set core [$block getCoreArea]
set notch_x [expr {([$core xMin] + [$core xMax]) / 2}]
set notch_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sources [open $env(REPORTS)/ir_sources.txt w]
foreach {net volts parity} [list VDD $ir_supply 0 VSS 0.0 1] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && ![$box isVia]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set locations [open $env(REPORTS)/ir_$net.loc w]
    set half [expr {$ir_pad_size / 2}]
    # Pads stand at the bump pitch from the core's southwest corner for as far as a whole pad fits.
    set columns [expr {int(([microns [$core dx]] - $half - $ir_bump_pitch / 2) / $ir_bump_pitch) + 1}]
    set rows [expr {int(([microns [$core dy]] - $half - $ir_bump_pitch / 2) / $ir_bump_pitch) + 1}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set center_x [expr {[microns [$core xMin]] + ($column + 0.5) * $ir_bump_pitch}]
            set center_y [expr {[microns [$core yMin]] + ($row + 0.5) * $ir_bump_pitch}]
            if {$center_x > [microns $notch_x] && $center_y > [microns $notch_y]} continue
            foreach strap $straps {
                lassign [lmap value $strap {microns $value}] x0 y0 x1 y1
                set left [expr {max($x0, $center_x - $half)}]
                set right [expr {min($x1, $center_x + $half)}]
                set bottom [expr {max($y0, $center_y - $half)}]
                set top [expr {min($y1, $center_y + $half)}]
                if {$left >= $right || $bottom >= $top} continue
                set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
                set along [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
                set from [expr {$horizontal ? $left : $bottom}]
                set to [expr {$horizontal ? $right : $top}]
                for {set position [expr {$from + 1.0}]} {$position < $to} {set position [expr {$position + 2.0}]} {
                    set x [expr {$horizontal ? $position : $along}]
                    set y [expr {$horizontal ? $along : $position}]
                    puts $locations [format "%.3f,%.3f,%.1f,%.2f" $x $y $ir_bump_size $volts]
                    puts $sources [format "%s = \[\"M9\", %.3f, %.3f\]" $net $x $y]
                }
            }
        }
    }
    close $locations
}
close $sources

# ANALYSIS
set_power_activity -input -activity 0.2
foreach net {VDD VSS} {
    if {[catch {analyze_power_grid -net $net -vsrc $env(REPORTS)/ir_$net.loc -voltage_file $env(REPORTS)/ir_$net.voltages.csv} message]} {
        puts "IR $net FAILED: $message"
    }
}
