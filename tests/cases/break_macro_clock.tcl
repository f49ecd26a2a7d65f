source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $env(INPUT)

# The clock gate of the first checkpoint macro loses its clock, so the macro is unclocked in func mode
set macro [lindex [macro_insts $floorplan_macro_master] 0]
set gate ""
foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
}
if {$gate eq ""} { error "[$macro getName] has no clock gate" }
[$gate findITerm CLK] disconnect
puts "BROKEN [$gate getName] CLK disconnected"
write_db $env(OUTPUT)
