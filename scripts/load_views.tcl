read_lef $env(TECH_LEF)
read_lef $env(LEF)
set master [[ord::get_db] findMaster $env(TOP)]
if {$master eq "NULL"} {
    puts "FAIL load: $env(LEF) holds no macro $env(TOP)"
    exit 1
}

set layers {}
foreach box [$master getObstructions] { dict incr layers [[$box getTechLayer] getName] }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "LOAD %s on %s: %.3f x %.3f um, %d pins, obstructions on %s" [file tail $env(LEF)] [file tail $env(TECH_LEF)] \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [llength [$master getMTerms]] [join [dict keys $layers] {, }]]
set missing {}
foreach layer $env(LAYERS) {
    if {![dict exists $layers $layer]} { lappend missing $layer }
}
if {[llength $missing]} {
    puts "FAIL load: no obstruction on $missing"
    exit 1
}

# The early views are read as a parent reads them, as min libraries.
foreach {option paths} [list {} $env(LIBERTY) -min $env(MIN_LIBERTY)] {
    foreach path $paths {
        set handle [open $path]
        set found [regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} [read $handle 200] -> library]
        close $handle
        read_liberty {*}$option $path
        if {!$found || ![llength [get_lib_cells -quiet $library/$env(TOP)]]} {
            puts "FAIL load: $path has no cell $env(TOP)"
            exit 1
        }
        puts "LOAD [file tail $path]: library $library, cell $env(TOP)[expr {$option eq "-min" ? ", as min library" : ""}]"
    }
}
puts "PASS load: [file tail $env(LEF)] and [expr {[llength $env(LIBERTY)] + [llength $env(MIN_LIBERTY)]}] Liberty views read"
