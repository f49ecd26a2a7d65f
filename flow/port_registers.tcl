# Registers that capture from an input port or launch to an output port, as a dict keyed by name.
proc port_registers {} {
    set registers {}
    foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set cell [get_cells -of_objects [get_property $path_end endpoint]]
        if {[string match SDFH* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {[get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {[string match SDFH* [get_property $cell ref_name]]} { dict set registers [get_full_name $cell] 1 }
    }
    return $registers
}
