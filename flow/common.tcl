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
# Messages named in noted are listed and passed over.
proc read_constraints {{noted {}}} {
    utl::teeStringBegin
    read_sdc $::flow_sdc
    set messages [utl::teeStringEnd]
    set unmatched 0
    foreach line [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $messages] {
        regexp {STA-\d+} $line id
        if {$id in $noted} {
            puts "Constraints: noted $line"
        } else {
            incr unmatched
        }
    }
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
proc open_stage {name {noted {}}} {
    read_db $::build/$name.odb
    foreach lib $::slow_libs { read_liberty $lib }
    read_constraints $noted
}

# Open an earlier stage with the slow and fast corners
# Repair after the tree judges setup at the slow corner and hold at both.
proc open_stage_corners {name {noted {}}} {
    read_db $::build/$name.odb
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    read_constraints $noted
}

# Put back the technology LEF's via resistances
# setRC.tcl sets lower ones for estimates, and extraction reads the database's.
proc restore_via_resistance {} {
    set tech [ord::get_db_tech]
    set cuts 0
    set layer ""
    set cut 0
    foreach line [split [read_file $::tech_lef] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^END\s} $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr cuts
        }
    }
    if {$cuts == 0} {
        utl::error FLW 6 "no via resistance found in $::tech_lef"
    }
    puts "Extraction: $cuts via layers at the technology LEF's resistance"
}

# Extract the routed wires and give each corner its own capacitance
proc extract_corners {} {
    restore_via_resistance
    extract_parasitics -ext_model_file $::extraction_rules
    set nominal $::build/extracted.spef
    write_spef $nominal
    set text [read_file $nominal]
    if {![regexp -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text]} {
        utl::error FLW 5 "$nominal has no capacitance unit of 1 PF"
    }
    set corners [sta::corners]
    foreach corner $corners {
        set name [$corner name]
        if {[llength $corners] == 1} { set name slow }
        set scaled $::build/extracted_$name.spef
        set handle [open $scaled w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [dict get $::corner_capacitance $name] PF"]
        close $handle
        if {[llength $corners] == 1} {
            read_spef $scaled
        } else {
            read_spef -corner [$corner name] $scaled
        }
        puts "Extraction: corner $name at [dict get $::corner_capacitance $name] times the nominal capacitance"
    }
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Set the routing layers and the capacity that global routing keeps back
proc set_route_layers {} {
    set layers $::signal_layer_bottom-$::signal_layer_top
    set_routing_layers -signal $layers -clock $layers
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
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
