# Timing model against the flat block

source flow/settings.tcl
set views $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set work $views/work/compare
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "unknown corner '$corner', not one of [dict keys $corner_libs]"
}
set model_names {func hdma_ shift hdma_shift_}
if {![dict exists $model_names $mode]} {
    error "unknown mode '$mode', not one of [dict keys $model_names]"
}
set library [dict get $model_names $mode]$corner
set correction [expr {[info exists ::env(COMPARE_CORRECTION)] ? $::env(COMPARE_CORRECTION) : "on"}]
if {$correction ni {on off}} {
    error "COMPARE_CORRECTION is '$correction', not on or off"
}
set tag "$corner $mode"
set files ${mode}_$corner

# The source constraints, as the models were written with them
# hdma_func.sdc and hdma_shift.sdc name the flat design's registers as reference
# pins, which the wrapper lacks. The work copies count the port delays from the
# mean-arrival register only where the clock tree is marked built before they
# are read, which neither session does, so on both sides they count from the
# clock ports.
set sdc $views/work/$mode.sdc

proc fault {kind text} {
    lappend ::faults [list $kind $text]
}

# Run a reading step and stop on any warning it prints
proc read_step {args} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message]
    set text [utl::teeStringEnd]
    if {$failed} { error $message }
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $text]
    if {[llength $warnings]} {
        error "[lindex $args 0]: [llength $warnings] warnings, the first: [lindex $warnings 0]"
    }
}

proc read_libraries {} {
    foreach lef [list $::tech_lef $::cell_lef $::sram_lef] { read_lef $lef }
    foreach lib [dict get $::corner_libs $::corner] {
        if {![file exists $lib]} { error "$lib not found" }
        read_liberty $lib
    }
}

# Worst slack of the paths from an input or to an output, or untimed
# Every path group counts, the crossings between clk and pclk included. At an
# output the worst path's arrival, its clock-to-output delay, comes with it.
proc worst_slack {port delay} {
    set direction [get_property $port direction]
    if {$direction ni {input output}} { error "[get_full_name $port] is $direction" }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set arrival -
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "[get_full_name $port]: slack '$slack' of a $delay path is no number"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            if {$direction eq "output"} {
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                if {![string is double -strict $arrival]} {
                    error "[get_full_name $port]: arrival '$arrival' of a $delay path is no number"
                }
            }
        }
    }
    if {$worst eq ""} { return {untimed -} }
    return [list $worst $arrival]
}

# Write every port's worst setup and hold slack and their arrivals, one list a line
proc write_slacks {session} {
    set ports [get_ports *]
    set handle [open $::work/${session}_$::files.txt w]
    set count 0
    foreach port $ports {
        lassign [worst_slack $port max] setup setup_arrival
        lassign [worst_slack $port min] hold hold_arrival
        puts $handle [list [get_full_name $port] [get_property $port direction] $setup $hold $setup_arrival $hold_arrival]
        incr count
        if {$count % 45 == 0 || $count == [llength $ports]} {
            puts "Compare: $::tag $session, $count of [llength $ports] ports timed"
        }
    }
    puts $handle "end $count"
    close $handle
}

# Read one session's slacks, noting a truncated file or a figure that is no number
proc read_slacks {session} {
    set file $::work/${session}_$::files.txt
    if {![file exists $file]} {
        fault session "the $session session wrote no $file"
        return {}
    }
    set handle [open $file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines end] ne "end [expr {[llength $lines] - 1}]"} {
        fault session "$file is truncated"
    }
    set slacks {}
    foreach line [lrange $lines 0 end-1] {
        if {[llength $line] != 6} {
            fault figures "$file: unreadable line '$line'"
            continue
        }
        lassign $line port direction setup hold setup_arrival hold_arrival
        foreach slack [list $setup $hold] {
            if {$slack ne "untimed" && ![string is double -strict $slack]} {
                fault figures "$file: slack '$slack' of $port is no number"
            }
        }
        foreach arrival [list $setup_arrival $hold_arrival] slack [list $setup $hold] {
            if {$direction eq "output" && $slack ne "untimed" && ![string is double -strict $arrival]} {
                fault figures "$file: arrival '$arrival' of $port is no number"
            }
        }
        dict set slacks $port [list $direction $setup $hold $setup_arrival $hold_arrival]
    }
    return $slacks
}

set session [expr {[info exists ::env(COMPARE_SESSION)] ? $::env(COMPARE_SESSION) : ""}]
switch $session {
    model {
        # Read the corner's libraries and the block's abstract and timing model
        read_libraries
        read_lef $views/hdma.lef
        read_liberty $views/$library.lib
        if {[get_lib_cells -quiet $library/hdma] eq ""} { error "$views/$library.lib holds no cell hdma in library $library" }

        # Write a wrapper with the model's ports, buses whole
        set widths {}
        foreach pin [get_lib_pins $library/hdma/*] {
            if {[$pin is_bus]} continue
            set name [get_name $pin]
            set bit ""
            regexp {^(.+)\[(\d+)\]$} $name -> name bit
            dict set directions $name [get_property $pin direction]
            dict lappend widths $name {*}$bit
        }
        set declarations {}
        set connections {}
        dict for {name bits} $widths {
            set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
            lappend declarations "    [dict get $directions $name] $range$name;"
            lappend connections "        .$name\($name\)"
        }
        set wrapper $work/hdma_wrapper_$files.v
        set handle [open $wrapper w]
        puts $handle "module hdma_wrapper ([join [dict keys $widths] {, }]);"
        puts $handle "[join $declarations \n]\n    hdma model (\n[join $connections ,\n]\n    );\nendmodule"
        close $handle
        puts "Compare: $tag model, wrote $wrapper with [dict size $widths] ports"

        read_step read_verilog $wrapper
        read_step link_design hdma_wrapper
        read_step read_sdc $sdc

        # Propagate the clocks in the wrapper too
        # They meet no cell or wire there, so they reach the model's pins at the
        # port edge. Left ideal, the timer moves the edge to the model's inner
        # registers by its clock-tree arcs, which counts the tree twice.
        set_propagated_clock [all_clocks]

        # Put the block's derate on the model's delays, as the chip must
        # The model's setup and hold arcs already hold the block's 5% derate and its
        # clock-to-output arcs none. The wrapper drops the constraints' derates and
        # derates the model instance's cell delays alone, which reaches only the
        # clock-to-output arcs. COMPARE_CORRECTION=off leaves that out.
        unset_timing_derate
        if {$correction eq "off"} {
            puts "Compare: $tag model, the model's delays left without the block's derate"
        } else {
            set_timing_derate -cell_delay -early 0.95 [get_cells model]
            set_timing_derate -cell_delay -late 1.05 [get_cells model]
        }
        write_slacks model
    }
    flat {
        # Read the block's netlist on the corner's parasitics
        read_libraries
        read_step read_verilog $views/hdma.v
        read_step link_design hdma
        read_step read_spef $views/hdma_$corner.spef
        read_step read_sdc $sdc
        set_propagated_clock [all_clocks]
        puts "Compare: $tag flat, [llength [get_cells *]] cells on hdma_$corner.spef"
        write_slacks flat
    }
    "" {
        file mkdir $work
        set faults {}

        # Time the model and the flat block, each in a process of its own
        foreach session {model flat} {
            file delete $work/${session}_$files.txt
            set ::env(COMPARE_SESSION) $session
            set log $work/${session}_$files.log
            puts "Compare: $tag $session session, log $log"
            set channel [open |[list [info nameofexecutable] -exit -no_init -no_splash -threads 4 [info script] 2>@1]]
            set handle [open $log w]
            while {[gets $channel line] >= 0} {
                puts $handle $line
                if {[string match "Compare: *" $line] || [string match "Error*" $line]} { puts $line }
            }
            close $handle
            if {[catch {close $channel}]} { fault session "the $session session stopped, see $log" }
        }
        set model [read_slacks model]
        set flat [read_slacks flat]

        # Tabulate each port's checks, the difference being model minus flat
        # An output's row also gives the clock-to-output delay of each side.
        set table $work/compare_$files.txt
        set handle [open $table w]
        set row "%-16s %-9s %-5s %10s %10s %10s %10s %10s"
        puts $handle [format $row port direction check model flat difference "model c2o" "flat c2o"]
        set ports {}
        if {[dict size $model] && [dict size $flat]} {
            set ports [lsort -dictionary -unique [concat [dict keys $model] [dict keys $flat]]]
        }
        set counts {}
        set largest {}

        # Limits on the model against the flat block, in ns
        # An optimistic model hides a miss at the chip, so it may differ only by
        # the rounding and table interpolation seen on the clean views (1 ps). A
        # pessimistic one may take at most the hold uncertainty that the chip
        # already holds.
        set optimism_limit 0.005
        set pessimism_limit 0.050
        foreach port $ports {
            foreach side {model flat} {
                if {![dict exists [set $side] $port]} { fault ports "$port is missing from the [dict get {model model flat {flat netlist}} $side]" }
            }
            if {![dict exists $model $port] || ![dict exists $flat $port]} continue
            lassign [dict get $model $port] direction model_setup model_hold model_late model_early
            lassign [dict get $flat $port] flat_direction flat_setup flat_hold flat_late flat_early
            if {$direction ne $flat_direction} {
                fault ports "$port is an $direction of the model and an $flat_direction of the flat netlist"
                continue
            }
            set delays {}
            foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] \
                model_arrival [list $model_late $model_early] flat_arrival [list $flat_late $flat_early] {
                set group "$direction $check"
                if {"untimed" in [list $model_slack $flat_slack]} {
                    if {$model_slack ne $flat_slack} {
                        fault untimed "$port $check is timed on one side only (model $model_slack, flat $flat_slack)"
                    } else {
                        dict incr counts "$group untimed"
                    }
                    puts $handle [format $row $port $direction $check $model_slack $flat_slack - - -]
                    lappend delays "$check untimed"
                    continue
                }
                set difference [expr {$model_slack - $flat_slack}]
                if {$difference > $optimism_limit} {
                    fault optimistic [format "%s %s, model %.3f against flat %.3f, %+.3f ns beyond %.3f" \
                        $port $check $model_slack $flat_slack $difference $optimism_limit]
                } elseif {$difference < -$pessimism_limit} {
                    fault pessimistic [format "%s %s, model %.3f against flat %.3f, %+.3f ns beyond %.3f" \
                        $port $check $model_slack $flat_slack $difference $pessimism_limit]
                }
                dict incr counts $group
                if {![dict exists $largest $group] || abs($difference) > abs([lindex [dict get $largest $group] 1])} {
                    dict set largest $group [list $port $difference $model_slack $flat_slack]
                }
                if {$direction eq "output"} {
                    set model_arrival [format %.3f $model_arrival]
                    set flat_arrival [format %.3f $flat_arrival]
                    set delay_difference [expr {$model_arrival - $flat_arrival}]
                    lappend delays [format "%s %s model, %s flat, %+.3f" [dict get {setup late hold early} $check] \
                        $model_arrival $flat_arrival $delay_difference]
                }
                puts $handle [format $row $port $direction $check \
                    [format %.3f $model_slack] [format %.3f $flat_slack] [format %+.3f $difference] $model_arrival $flat_arrival]
            }

            # Print each output's clock-to-output delay on both sides
            if {$direction eq "output"} {
                puts "Compare: $tag output $port, clock-to-output in ns [join $delays {; }]"
            }
        }

        # Summarize by check
        set summary [list "Compare: $tag, [dict size $model] ports in the model, [dict size $flat] in the flat netlist"]
        foreach group {{input setup} {input hold} {output setup} {output hold}} {
            set untimed [expr {[dict exists $counts "$group untimed"] ? [dict get $counts "$group untimed"] : 0}]
            if {![dict exists $largest $group]} {
                if {[llength $ports]} { fault untimed "no $group check is timed on both sides" }
                continue
            }
            lassign [dict get $largest $group] port difference model_slack flat_slack
            lappend summary [format "Compare: %s %s, %d ports timed on both sides, %d on neither, largest difference %+.3f ns at %s (model %.3f, flat %.3f)" \
                $tag $group [dict get $counts $group] $untimed $difference $port $model_slack $flat_slack]
        }
        foreach item $faults {
            lappend summary "FAIL [lindex $item 0]: [lindex $item 1]"
        }
        puts $handle \n[join $summary \n]
        close $handle
        foreach line $summary { puts $line }
        puts "Compare: $tag table in $table"
        if {[llength $faults]} {
            puts "Compare: $tag, [llength $faults] faults"
            exit 1
        }
    }
    default {
        error "unknown session '$session'"
    }
}
