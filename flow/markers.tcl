# Markers of the router's DRC report, each as {type layer x0 y0 x1 y1 nets} in um. A marker without
# a box, or a line that fits no known form, stops the stage rather than being dropped.
proc read_route_markers {path} {
    set markers {}
    if {![file exists $path]} { return $markers }
    set handle [open $path]
    set type ""
    set nets {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.*)$} $line -> next_type]} {
            if {$type ne ""} { error "marker '$type' in $path has no box" }
            set type $next_type
            set nets {}
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> net]} { lappend nets $net }
            }
        } elseif {[regexp {^bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            if {$type eq ""} { error "box without a marker in $path: $line" }
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
            set type ""
        } elseif {![string match "congestion information*" $line] && ![string match "comment*" $line]} {
            error "unread line in $path: $line"
        }
    }
    close $handle
    if {$type ne ""} { error "marker '$type' in $path has no box" }
    return $markers
}

