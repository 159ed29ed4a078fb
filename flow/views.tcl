# Hand-off views of the final layout

source flow/common.tcl
set views $::env(VIEWS_BUILD)
set view $::env(VIEW)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "12_final"}]

# Corners and modes of the timing views
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set model_names {func hdma_ shift hdma_shift_}

# Library name of one mode's model at one corner, also its file name
proc model_library {mode corner} {
    return [dict get $::model_names $mode]$corner
}

# Open the final layout at one corner, on its extracted wires
# The constraints are read after the extraction, so that the port delays count
# from the register nearest the mean clock arrival on the routed tree. With
# reuse set, the corner's SPEF is read as written, not extracted again.
proc open_final {corner {spef ""} {reuse 0}} {
    if {![dict exists $::corner_libs $corner]} {
        utl::error FLW 60 "unknown corner '$corner', not one of [dict keys $::corner_libs]"
    }
    read_db $::build/$::stage.odb
    foreach lib [dict get $::corner_libs $corner] {
        if {![file exists $lib]} { utl::error FLW 61 "$lib not found" }
        read_liberty $lib
    }
    if {$spef eq ""} {
        extract_parasitics -for_timing -ext_model_file $::extraction_rules
    } elseif {$reuse} {
        if {![file exists $spef]} { utl::error FLW 70 "$spef not found" }
        read_spef $spef
    } else {
        restore_via_resistance
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef $spef.nominal
        set text [read_file $spef.nominal]
        if {![regexp -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text]} {
            utl::error FLW 62 "$spef.nominal has no capacitance unit of 1 PF"
        }
        set handle [open $spef w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT [dict get $::corner_capacitance $corner] PF"]
        close $handle
        file delete $spef.nominal
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_constraints
}

# Stop on a view file that is missing or empty
proc wrote {file} {
    if {![file exists $file] || [file size $file] == 0} {
        utl::error FLW 62 "$file was not written"
    }
    puts [format "Views: wrote %s, %d bytes" $file [file size $file]]
}

# Signal and supply ports of the final DEF, with the die size in microns
proc def_ports {def} {
    set signals {}
    set supplies {}
    set section ""
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} continue
        if {[regexp {^PINS } $line]} { set section pins; continue }
        if {[regexp {^END PINS} $line]} break
        if {$section eq "pins" && [regexp {^\s*- (\S+) \+ NET \S+( \+ SPECIAL)?} $line -> name special]} {
            if {$special eq ""} { lappend signals $name } else { lappend supplies $name }
        }
    }
    close $channel
    if {![llength $signals] || ![info exists units] || ![info exists width]} {
        utl::error FLW 64 "no ports or die area found in $def"
    }
    return [dict create signals $signals supplies $supplies \
        width [expr {double($width) / $units}] height [expr {double($height) / $units}]]
}

# Ports that a Verilog netlist declares on module hdma, one name a bit
proc netlist_ports {file} {
    set ports {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> kind range msb lsb name]} {
            if {$range eq ""} {
                lappend ports $name
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend ports "$name\[$bit\]" }
            }
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $channel
    return $ports
}

# Note a fault of the read-back
proc fault {check text} {
    lappend ::faults [list $check $text]
}

# Text of a view file, or a fault if it is missing
proc view_text {file} {
    if {![file exists $file]} {
        fault files "$file is missing"
        return ""
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

switch $view {
    timing {
        set corner $::env(VIEW_CORNER)
        set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
        if {![dict exists $model_names $mode]} {
            utl::error FLW 71 "unknown mode '$mode', not one of [dict keys $model_names]"
        }

        # Extract for the functional model, and time the shift model on the same SPEF
        if {$mode eq "func"} {
            open_final $corner $views/hdma_$corner.spef
            wrote $views/hdma_$corner.spef
        } else {
            open_final $corner $views/hdma_$corner.spef 1
        }
        report_worst_slack -max
        report_worst_slack -min

        # Write the mode's model at this corner
        set library [model_library $mode $corner]
        write_timing_model -library_name $library -cell_name hdma $views/$library.lib
        wrote $views/$library.lib
    }
    abstract {
        read_db $build/$stage.odb

        # Write the abstract with every used layer blocked
        # TopMetal2 stays free for the chip, and the supply pins lie on TopMetal1.
        write_abstract_lef -bloat_occupied_layers $views/hdma.lef
        wrote $views/hdma.lef

        # Write the netlists, without fill and with supplies
        write_verilog -remove_cells $fill_cells $views/hdma.v
        wrote $views/hdma.v
        write_verilog -include_pwr_gnd $views/hdma_pg.v
        wrote $views/hdma_pg.v
    }
    constraints {
        # Open at the slow corner, whose arrivals choose the reference registers
        set mode $::env(VIEW_MODE)
        open_final slow

        # Write the mode's constraints as the timer holds them
        write_sdc -no_timestamp $views/hdma_$mode.sdc
        wrote $views/hdma_$mode.sdc
    }
    check {
        set faults {}
        set ports [def_ports $build/$stage.def]
        set signals [lsort [dict get $ports signals]]

        # Look for the views that are not read back
        foreach file [list hdma.gds {*}[lmap corner [dict keys $corner_libs] { string cat hdma_ $corner .spef }]] {
            if {![file exists $views/$file] || [file size $views/$file] == 0} { fault files "$views/$file is missing or empty" }
        }

        # Read each timing model back alone
        # Every port of the DEF is a pin, every output has a clock-to-output arc,
        # and the inputs that the clocks sample have setup and hold arcs. In
        # shift, test mode takes both resets past their own synchronizers straight
        # to the other domain's, so both clocks sample them.
        set sampled {
            func {
                clk {ev_valid[*] ev_zone[*] ev_bin[*] frame_sync link_credit}
                pclk {apb_sel apb_write}
            }
            shift {
                clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                    ev_valid[*] ev_zone[*] ev_bin[*] frame_sync link_credit rst_n presetn}
                pclk {scan_in[7] apb_sel apb_write rst_n presetn}
            }
        }
        set launched {func {} shift {clk {scan_out[*]}}}
        set ordered {func link_valid shift scan_out[0]}
        foreach mode [dict keys $model_names] {
            set clock_to_output {}
            set order_pin [dict get $ordered $mode]
            foreach corner [dict keys $corner_libs] {
                set library [model_library $mode $corner]
                set file $views/$library.lib
                set text [view_text $file]
                if {$text eq ""} continue
                read_liberty $file
                set cell [get_lib_cells -quiet $library/hdma]
                if {$cell eq ""} {
                    fault cell "$file holds no cell hdma in library $library"
                    continue
                }
                set pins [lsort [lmap pin [get_lib_pins $library/hdma/*] { get_name $pin }]]
                foreach port $signals {
                    if {$port ni $pins} { fault ports "$library.lib lacks $port" }
                }
                foreach pin $pins {
                    if {$pin ni $signals} { fault ports "$library.lib has $pin, which the DEF lacks" }
                }
                foreach supply [dict get $ports supplies] {
                    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} { fault supplies "$library.lib has no pg_pin $supply" }
                }

                set arcs {}
                foreach arc_set [$cell timing_arc_sets] {
                    dict lappend arcs [[$arc_set to] name] "[[$arc_set from] name]:[$arc_set role]"
                }
                foreach pin [get_lib_pins $library/hdma/*] {
                    if {[get_property $pin direction] ne "output"} continue
                    set found [expr {[dict exists $arcs [get_name $pin]] ? [dict get $arcs [get_name $pin]] : {}}]
                    if {"clk:Reg Clk to Q" ni $found && "pclk:Reg Clk to Q" ni $found} {
                        fault arcs "$library.lib has no clock-to-output arc on [get_name $pin]"
                    }
                }
                dict for {clock patterns} [dict get $launched $mode] {
                    foreach pin [get_lib_pins [lmap pattern $patterns { string cat $library/hdma/ $pattern }]] {
                        set found [expr {[dict exists $arcs [get_name $pin]] ? [dict get $arcs [get_name $pin]] : {}}]
                        if {"$clock:Reg Clk to Q" ni $found} { fault arcs "$library.lib has no arc from $clock to [get_name $pin]" }
                    }
                }
                dict for {clock patterns} [dict get $sampled $mode] {
                    foreach pin [get_lib_pins [lmap pattern $patterns { string cat $library/hdma/ $pattern }]] {
                        set found [expr {[dict exists $arcs [get_name $pin]] ? [dict get $arcs [get_name $pin]] : {}}]
                        foreach role {setup hold} {
                            if {"$clock:$role" ni $found} { fault arcs "$library.lib has no $role arc from [get_name $pin] to $clock" }
                        }
                    }
                }

                # Match the model's conditions to the corner's cell library
                regexp {_(\d+)p(\d+)V_(m?)(\d+)C\.lib$} [lindex [dict get $corner_libs $corner] 0] -> volts decimals minus degrees
                set voltage [expr {double("$volts.$decimals")}]
                set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
                if {![regexp {nom_voltage : ([-0-9.]+);} $text -> model_voltage]
                    || ![regexp {nom_temperature : ([-0-9.]+);} $text -> model_temperature]
                    || abs($model_voltage - $voltage) > 1e-6 || abs($model_temperature - $temperature) > 1e-6} {
                    fault conditions "$library.lib is not at $voltage V and $temperature C"
                }

                # Take the first clock-to-output delay of the mode's ordering pin
                set start [string first "pin(\"$order_pin\")" $text]
                if {$start < 0 || ![regexp -start $start {cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $text -> delay]} {
                    fault corners "$library.lib has no clock-to-output table on $order_pin"
                } else {
                    dict set clock_to_output $corner $delay
                    puts "Views: $library.lib holds [llength $pins] pins and [dict size $arcs] timed pins, $order_pin $delay ns after its clock"
                }
            }

            # Order the corners by their clock-to-output delay
            # A model written with several corners loaded takes the slow delays, which hides hold misses above.
            if {[dict size $clock_to_output] == 3} {
                lassign [lmap corner {slow typ fast} { dict get $clock_to_output $corner }] slow typ fast
                if {!($slow > $typ && $typ > $fast)} {
                    fault corners "$mode: clock-to-output of $order_pin is not slow > typ > fast ($slow, $typ, $fast ns)"
                }
            }
        }

        # Read the abstract back on the technology
        read_lef $tech_lef
        set text [view_text $views/hdma.lef]
        if {$text ne ""} {
            read_lef $views/hdma.lef
            set master [[ord::get_db] findMaster hdma]
            if {$master eq "NULL"} {
                fault abstract "hdma.lef holds no macro hdma"
            } else {
                set units [[ord::get_db_tech] getDbUnitsPerMicron]
                set width [expr {double([$master getWidth]) / $units}]
                set height [expr {double([$master getHeight]) / $units}]
                if {abs($width - [dict get $ports width]) > 1e-3 || abs($height - [dict get $ports height]) > 1e-3} {
                    fault abstract "hdma.lef is $width by $height um, the DEF's die [dict get $ports width] by [dict get $ports height]"
                }
                set terms [lmap term [$master getMTerms] { $term getName }]
                foreach port [concat $signals [dict get $ports supplies]] {
                    if {$port ni $terms} { fault ports "hdma.lef lacks $port" }
                }
                foreach term $terms {
                    if {$term ni $signals && $term ni [dict get $ports supplies]} { fault ports "hdma.lef has $term, which the DEF lacks" }
                }
                foreach {supply type} {VDD POWER VSS GROUND} {
                    set term [$master findMTerm $supply]
                    if {$term eq "NULL"} continue
                    set layers {}
                    foreach pin [$term getMPins] {
                        foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
                    }
                    if {[$term getSigType] ne $type || $supply_pin_layer ni $layers} {
                        fault supplies "$supply in hdma.lef is [$term getSigType] on [lsort -unique $layers], not $type on $supply_pin_layer"
                    }
                }
                set used {}
                foreach box [$master getObstructions] { lappend used [[$box getTechLayer] getName] }
                foreach term [$master getMTerms] {
                    foreach pin [$term getMPins] {
                        foreach box [$pin getGeometry] { lappend used [[$box getTechLayer] getName] }
                    }
                }
                if {"TopMetal2" in $used} { fault abstract "hdma.lef uses TopMetal2, which belongs to the chip" }
                puts "Views: hdma.lef holds macro hdma, $width by $height um, with [llength $terms] pins"
            }
        }

        # Compare the netlists' ports with the DEF
        foreach {file extra} [list hdma.v {} hdma_pg.v [dict get $ports supplies]] {
            if {![file exists $views/$file]} {
                fault files "$views/$file is missing"
                continue
            }
            set declared [lsort [netlist_ports $views/$file]]
            set expected [lsort [concat $signals $extra]]
            if {$declared ne $expected} {
                fault netlist "$file declares [llength $declared] ports, where the DEF gives [llength $expected]"
            } else {
                puts "Views: $file declares [llength $declared] ports"
            }
        }

        # Look for both clocks and no input drive in each mode's constraints
        foreach mode {func shift} {
            set text [view_text $views/hdma_$mode.sdc]
            if {$text eq ""} continue
            foreach clock {clk pclk} {
                if {![regexp "create_clock -name $clock " $text]} { fault constraints "hdma_$mode.sdc creates no clock $clock" }
            }
            if {[string match *set_driving_cell* $text]} { fault constraints "hdma_$mode.sdc drives its inputs" }
        }

        foreach item $faults {
            puts "FAIL [lindex $item 0]: [lindex $item 1]"
        }
        if {[llength $faults]} {
            utl::error FLW 65 "[llength $faults] faults in the views of $views"
        }
        puts "Views: every view in $views reads back"
    }
    default {
        utl::error FLW 63 "unknown view '$view'"
    }
}
