source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, a fast view takes the slow clock-to-output.
set corner $env(CORNER)
read_db $env(INPUT)
read_timing_libs $corner
# The parasitics go first, as in every session that reads the constraints after the tree: the SDC
# written by finish.tcl names its reference register, and it is read on the same extracted parasitics.
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)

write_timing_model -library_name rename_stage_$corner -cell_name rename_stage $env(OUTPUT)
