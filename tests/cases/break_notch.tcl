source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $env(INPUT)
set block [ord::get_db_block]
lassign [notch_box] notch_x0 notch_y0

# A VDD rail segment half its width over the notch's lower edge
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M2] [expr {$notch_x0 + 2000}] [expr {$notch_y0 - 9}] \
    [expr {$notch_x0 + 6000}] [expr {$notch_y0 + 9}] STRIPE

# A branch pin raised 0.1 um into the notch
set bpin [lindex [[$block findBTerm br_redirect_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [lindex $corners 0] [expr {[lindex $corners 1] + 100}] [lindex $corners 2] [expr {[lindex $corners 3] + 100}]
write_db $env(OUTPUT)
