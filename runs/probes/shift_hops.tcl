# Probe of the shift-mode scan hops, run by hand for a run record; it is no check and decides nothing.
# In one session at one corner it reads a database, its SPEF (or, without SPEF, placement estimates
# with ideal clocks) and one shift-mode SDC. It counts the scan flops' SI pins and the checkpoint
# macros' inputs whose hold check finds a path, split by whether the pin's register is clocked through
# a clock gate; macro inputs tied to a constant are counted apart, since they have no path. It also
# counts the clock gates' SE pins with a hold and a setup path, which scan_en reaches once the case
# stands on the scan flops. Run from the project's root:
#   env KIT=build/kit/kit.tcl INPUT=build/final/rename_stage.odb SPEF=build/final/rename_stage.spef \
#       SDC=constraints/shift.sdc CORNER=FF openroad -threads 1 -exit -no_splash runs/probes/shift_hops.tcl
source flow/common.tcl

read_db $env(INPUT)
read_timing_libs $env(CORNER)
if {[info exists env(SPEF)]} {
    read_spef $env(SPEF)
    set ::clock_tree_built 1
} else {
    source $kit_set_rc
    estimate_parasitics -placement
}
read_sdc $env(SDC)

# The instance at the source of a pin's net, through buffers and inverters.
proc source_instance {pin} {
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { return "" }
        set inst [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]} { return $inst }
        set pin [get_pins -of_objects $inst -filter "direction == input"]
    }
}

proc gated {inst clock_pin} {
    set source [source_instance [get_pins -of_objects $inst -filter "name == $clock_pin"]]
    expr {$source ne "" && [string match ICG* [get_property $source ref_name]]}
}

set kinds {}
foreach flop [get_cells -filter "ref_name =~ SDFH*"] {
    set kind [expr {[gated $flop CLK] ? "SI behind a gate" : "SI ungated"}]
    foreach pin [get_pins -of_objects $flop -filter "name == SI"] { dict set kinds [get_full_name $pin] $kind }
}
foreach macro [get_cells -filter "ref_name == $floorplan_macro_master"] {
    set kind [expr {[gated $macro clk] ? "macro input behind a gate" : "macro input ungated"}]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set source [source_instance $pin]
        if {$source ne "" && [string match TIE* [get_property $source ref_name]]} {
            dict set kinds [get_full_name $pin] "macro input tied"
        } else {
            dict set kinds [get_full_name $pin] $kind
        }
    }
}

set pins [get_pins [dict keys $kinds]]
set found {}
set worst {}
foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set name [get_full_name [$path pin]]
    if {![dict exists $kinds $name]} continue
    dict set found $name 1
    set kind [dict get $kinds $name]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
}

# For a pin without a path, the instance that drives it through buffers, and whether a gate clocks it.
proc source_of {name} {
    set source [source_instance [get_pins $name]]
    if {$source eq ""} { return "no driver" }
    set ref [get_property $source ref_name]
    set gate [expr {[string match SDFH* $ref] && [gated $source CLK] ? ", behind a gate" : ""}]
    return "[get_full_name $source] ($ref$gate)"
}

foreach kind {"SI ungated" "SI behind a gate" "macro input ungated" "macro input behind a gate" "macro input tied"} {
    set total 0
    set missing {}
    dict for {name each} $kinds {
        if {$each ne $kind} continue
        incr total
        if {![dict exists $found $name]} { lappend missing $name }
    }
    set slack [expr {[dict exists $worst $kind] ? [format "%.1f ps" [dict get $worst $kind]] : "none"}]
    puts [format "HOPS %s %s %s: %d of %d pins have a hold path, worst hold slack %s" \
        [file tail $env(SDC)] $env(CORNER) $kind [expr {$total - [llength $missing]}] $total $slack]
    set from_gated 0
    foreach name $missing {
        set source [source_of $name]
        if {[string match "*behind a gate)" $source]} { incr from_gated }
        if {[lsearch -exact [lrange $missing 0 19] $name] >= 0} { puts "HOPS   no hold path: $name, from $source" }
    }
    if {[llength $missing]} {
        puts [format "HOPS %s %s %s: %d of the %d without a path are driven from a scan flop behind a gate" \
            [file tail $env(SDC)] $env(CORNER) $kind $from_gated [llength $missing]]
    }
}

# The clock gates' SE pins, which scan_en drives.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
foreach delay {min max} {
    set timed 0
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count [llength $gate_pins] -endpoint_path_count 1] {
        incr timed
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set check [expr {$delay eq "min" ? "hold" : "setup"}]
    set slack [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
    puts [format "HOPS %s %s clock gate SE: %d of %d pins have a %s path, worst %s slack %s" \
        [file tail $env(SDC)] $env(CORNER) $timed [llength $gate_pins] $check $check $slack]
}
