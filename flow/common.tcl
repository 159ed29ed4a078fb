# Stage helpers

source flow/settings.tcl
set build $::env(LAYOUT_BUILD)
set_thread_count 4

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the constraints and stop on any name that matches nothing
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::flow_sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*} $messages]
    if {$unmatched} {
        utl::error FLW 1 "$::flow_sdc: $unmatched constraint warnings, such as a name that matches nothing"
    }
    source $::kit_platform/setRC.tcl
}

# Stop on untimed endpoints, ports without delays, unclocked registers and loops
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    set report [string trim $report]
    if {$report ne ""} {
        puts $report
        utl::error FLW 2 "constraints leave part of the design untimed"
    }
    puts "Constraints: every endpoint is timed"
}

# Open the database of an earlier stage
proc open_stage {name} {
    read_db $::build/$name.odb
    foreach lib $::slow_libs { read_liberty $lib }
    read_constraints
}

# Save the database as its own file and as DEF
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "Saved $::build/$name.odb and .def"
}

# Hold every SRAM to the floorplan's rules
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ne "R0"} {
            lappend faults "$name is [$inst getOrient], not R0"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $macros] != 2 * $::lane_count} {
        lappend faults "[llength $macros] macros found, [expr {2 * $::lane_count}] expected"
    }
    if {[llength $faults]} {
        foreach fault $faults { puts "Macro fault: $fault" }
        utl::error FLW 3 "[llength $faults] macro faults"
    }
    puts "Macros: [llength $macros] placed legally"
}

# Stop on any supply pin without a net and on a broken grid
proc check_supplies {{stage placed}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                puts "Open supply pin: [$inst getName]/[[$term getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        utl::error FLW 4 "$open supply pins are not connected"
    }
    foreach net $::power_nets {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "Supplies: every supply pin is connected and the grid is whole"
}
