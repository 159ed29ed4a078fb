# Cells by unit

# Read cell areas from the Liberty
set areas {}
set library [open $::env(UNIT_LIBERTY)]
set cell ""
while {[gets $library line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
        dict set areas $cell $area
        set cell ""
    }
}
close $library

# Read modules and their instances from the netlist
set netlist [open [lindex $argv 0]]
set module ""
set contents {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*[(;]} $line -> module]} {
        dict set contents $module {}
        continue
    }
    if {[regexp {^\s*endmodule} $line]} {
        set module ""
        continue
    }
    if {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line -> type name]} {
        if {$type in {module input output inout wire assign reg}} continue
        dict lappend contents $module [list $type [string trimleft $name \\]]
    }
}
close $netlist

# Count cells and area below an instance
proc tally {module} {
    global contents areas
    set cells 0
    set area 0.0
    foreach item [dict get $contents $module] {
        lassign $item type name
        if {[dict exists $contents $type]} {
            lassign [tally $type] inner inner_area
            incr cells $inner
            set area [expr {$area + $inner_area}]
        } elseif {[dict exists $areas $type]} {
            incr cells
            set area [expr {$area + [dict get $areas $type]}]
        }
    }
    return [list $cells $area]
}

# Print the top and two levels of units
proc show {module path depth} {
    global contents
    lassign [tally $module] cells area
    puts [format "%-44s %-28s %8d %12.0f" $path $module $cells $area]
    if {$depth == 0} return
    foreach item [dict get $contents $module] {
        lassign $item type name
        if {[dict exists $contents $type]} { show $type "$path/$name" [expr {$depth - 1}] }
    }
}
set top [lindex $argv 1]
puts [format "%-44s %-28s %8s %12s" instance module cells "area (um2)"]
show $top $top 3
