# Bad input for flow/check_timing.tcl in shift mode: the shift constraints with the case moved from the
# scan flops' SE pins back onto the scan_en port. OpenSTA then passes no rising edge through the clock
# gates, whose SE pins the port drives, so every register and macro behind a gate reads as unclocked
# and the check must fail. Read from the project's root.
source constraints/shift.sdc
# The case of constraints/shift.sdc is taken off the scan flops' SE pins and put on the port.
unset_case_analysis [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
# Shift mode held at the scan_en port, as the bad input.
set_case_analysis 1 [get_ports scan_en]
