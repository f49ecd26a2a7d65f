source [file join [file dirname [info script]] common.tcl]

read_db $env(INPUT)
read_timing_libs SS
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(SDC)

# The port budgets count from the register nearest the mean clock arrival at SS. write_sdc names that
# register as the reference pin, so the written SDC needs neither this project's scripts nor signoff's.
write_sdc -no_timestamp $env(OUTPUT)

# write_timing_model counts the clock port's driving cell into every arc of the view, so the views are
# written from a copy without drivers. The parent gives its own.
set handle [open $env(OUTPUT)]
set lines [split [read $handle] \n]
close $handle
set handle [open $env(MODEL_SDC) w]
set dropped 0
foreach line $lines {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $handle $line
}
close $handle
puts "SDC [file tail $env(SDC)]: [expr {[llength $lines] - 1}] lines written; in the view's copy $dropped driving cells\
    left out"
