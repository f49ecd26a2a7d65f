# CLOCK
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

# MODE
# Shift mode holds every scan flop's SE pin high, so every scan flop captures SI. The case stands on the
# scan flops' SE pins, not on the scan_en port: OpenSTA passes no rising edge through an ICG cell whose
# SE is held at 1, and a case on the port would leave every register and macro behind a clock gate
# unclocked, with its scan hops untimed. The clock gates' SE pins stay free, so the gates pass the
# clock in timing as they do in silicon while scan_en is 1, and scan_en is timed into them.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

source [file join [file dirname [info script]] common.sdc]
set outside [at_mean_arrival shift_clk]

# ALL PORTS
# Every port has the tester's budget of 2 ns in shift mode.
set shift_inputs [concat $decode_inputs $branch_inputs $retire_inputs $cluster_inputs $test_inputs]
set shift_outputs [concat $decode_outputs $branch_outputs $cluster_outputs $test_outputs]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
