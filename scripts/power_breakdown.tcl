# Standard-cell power by clock-tree group

source scripts/read_layout.tcl
source scripts/power_windows.tcl
own_threads
set check breakdown
set sum_tolerance 0.005

# Rows of the table, in the order printed
# A gate's internal power stays on its own row, and the switching power of the
# gated net it drives goes to the tree below it.
set rows {
    root_gate    "clk root gate"
    always_on    "clk always-on branch"
    trunk        "clk root buffer, trunk and taps"
    balancing    "clk balancing above the taps"
    tap_tree     "clk taps to leaves"
    leaves       "clk leaves to the gates and flops"
    below_gates  "clk below unit and register-level gates"
    sram         "SRAM branches below the bank gates"
    pclk         "pclk tree"
    bank_gates   "bank gates"
    port_gates   "SRAM port gates"
    unit_gates   "unit gates"
    level_gates  "register-level gates"
    flops        "flops and latches on clk"
    pclk_flops   "flops and latches on pclk"
    logic        "other logic and fill cells"
    leakage      "leakage of every cell"
}

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Buffers and inverters by their Liberty cell
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater_masters($master)]} {
        set cell [get_lib_cells -quiet */$master]
        set ::repeater_masters($master) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::repeater_masters($master)
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc input_net {inst} {
    set term [expr {[is_gate $inst] ? [$inst findITerm CLK] : "NULL"}]
    if {$term eq "NULL"} {
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set term $candidate }
        }
    }
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
}

proc sinks_of {net} {
    if {$net eq "NULL"} { return {} }
    return [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return NULL
}

# Walk a clock from its port through repeaters and gates
# Each cell of the tree records its clock, whether it stands ahead of the root
# gate, the gates above it and whether an SRAM clock pin lies below it.
proc walk_clock {net domain ahead gates} {
    set reaches_sram 0
    foreach term [sinks_of $net] {
        set inst [$term getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            incr ::sram_pins
            set reaches_sram 1
            continue
        }
        if {[is_gate $inst]} {
            if {[[$term getMTerm] getName] ne "CLK"} continue
            set below_ahead [expr {[string match $::root_gate_pattern $name] ? 0 : $ahead}]
            set below_gates [expr {[string match $::root_gate_pattern $name] ? $gates : [concat $gates [list $name]]}]
            set below [walk_clock [output_net $inst] $domain $below_ahead $below_gates]
            set ::tree($name) [list gate $domain $ahead $gates $below]
            set reaches_sram [expr {$reaches_sram || $below}]
        } elseif {[is_repeater $inst]} {
            set below [walk_clock [output_net $inst] $domain $ahead $gates]
            set ::tree($name) [list repeater $domain $ahead $gates $below]
            set reaches_sram [expr {$reaches_sram || $below}]
        } else {
            set ::clock_sinks($name) $domain
        }
    }
    return $reaches_sram
}

# Mark every cell between a clock port and a named cell
proc mark_ahead_of {inst} {
    while {1} {
        set net [input_net $inst]
        if {$net eq "NULL" || [llength [$net getBTerms]]} return
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![info exists ::tree([$driver getName])]} return
        set ::above_taps([$driver getName]) 1
        set inst $driver
    }
}

if {[catch {
    set work $::env(OWN_ACTIVITY)
    set windows [read_power_windows $check $work]
    set def [read_layout $check typ_1p20V_25C]
    set parasitics [load_parasitics $check $def]
    set block [ord::get_db_block]

    # Apply a case from tests/cases to the layout, if one is named
    set case [expr {[info exists ::env(OWN_CASE)] ? $::env(OWN_CASE) : ""}]
    if {$case ne ""} {
        set case_step layout
        puts "Breakdown: applying $case to the layout"
        source $case
    }

    # Walk both clock trees
    set root_gate_pattern u_standby_gate*u_cell
    set sram_pins 0
    set root_gates [lmap inst [$block getInsts] { if {[string match $root_gate_pattern [$inst getName]] && [is_gate $inst]} { set inst } else continue }]
    foreach {port domain} {clk clk pclk pclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            own_fail $check "no $port port net in $def"
        }
        walk_clock [$bterm getNet] $domain [expr {$domain eq "clk" && [llength $root_gates] > 0}] {}
    }
    if {[llength $root_gates] > 1} {
        own_fail $check "[llength $root_gates] root gates match $root_gate_pattern"
    }

    # Mark the cells between the clk port and the taps, and ahead of the root gate
    set taps [lmap name [array names tree] { if {[regexp {^clock_tap_\d+$} $name]} { set name } else continue }]
    if {![llength $taps]} {
        own_fail $check "no clock_tap_N cell on the clk tree"
    }
    foreach name [concat $taps [lmap gate $root_gates { $gate getName }]] {
        mark_ahead_of [$block findInst $name]
    }
    set clk_port_net [[$block findBTerm clk] getNet]

    # Sort the tree into rows
    # Cells of each tree row take their internal and switching power there; a
    # gate takes its internal power on its gate row and its switching power to
    # the row of the tree it drives.
    foreach name [array names tree] {
        lassign $tree($name) kind domain ahead gates reaches_sram
        set inst [$block findInst $name]
        if {$kind eq "gate"} {
            if {[string match $root_gate_pattern $name]} {
                set internal_row($name) root_gate
                set switching_row($name) root_gate
                continue
            }
            if {$reaches_sram} {
                set internal_row($name) [expr {[llength $gates] ? "port_gates" : "bank_gates"}]
                set switching_row($name) sram
                continue
            }
            set internal_row($name) [expr {[string match *.u_cell $name] ? "unit_gates" : "level_gates"}]
            set switching_row($name) [expr {$domain eq "pclk" ? "pclk" : "below_gates"}]
            continue
        }
        if {$domain eq "pclk"} {
            set row pclk
        } elseif {[info exists above_taps($name)]} {
            set driven_by_port [expr {[input_net $inst] eq $clk_port_net}]
            set row [expr {[regexp {^clock_(trunk|tap)_\d+$} $name] || $driven_by_port ? "trunk" : "balancing"}]
        } elseif {[regexp {^clock_tap_\d+$} $name]} {
            set row trunk
        } elseif {[llength $gates]} {
            set bank_below 0
            foreach gate $gates { if {[lindex $tree($gate) 4]} { set bank_below 1 } }
            set row [expr {$bank_below ? "sram" : "below_gates"}]
        } elseif {$ahead} {
            set row always_on
        } else {
            set row tap_tree
            foreach term [sinks_of [output_net $inst]] {
                set sink [[$term getInst] getName]
                if {![info exists tree($sink)] || [lindex $tree($sink) 0] eq "gate"} {
                    set row leaves
                }
            }
        }
        set internal_row($name) $row
        set switching_row($name) $row
    }

    # Count the registers apart from the gates, by the clock that reaches them
    set unclocked {}
    foreach register [all_registers -cells] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
        if {![info exists clock_sinks($name)]} {
            lappend unclocked $name
        }
        set row [expr {[info exists clock_sinks($name)] && $clock_sinks($name) eq "pclk" ? "pclk_flops" : "flops"}]
        set internal_row($name) $row
        set switching_row($name) $row
    }
    set other_sinks [lmap name [array names clock_sinks] { if {![info exists internal_row($name)]} { set name } else continue }]
    puts [format "Breakdown: %d clock cells, %d taps, %d cells ahead of the taps, %d root gates, %d SRAM clock pins, %d clock sinks that are no register" \
        [array size tree] [llength $taps] [array size above_taps] [llength $root_gates] $sram_pins [llength $other_sinks]]
    if {[llength $other_sinks]} {
        puts "Breakdown: clock sinks counted as other logic: [lrange $other_sinks 0 9]"
    }
    if {[llength $unclocked]} {
        puts "Breakdown: [llength $unclocked] registers reached by neither clock, counted on clk: [lrange $unclocked 0 9]"
    }

    # Count the gates that hang on the free-running clk tree
    set free_gates {}
    foreach name [array names tree] {
        lassign $tree($name) kind domain ahead gates
        if {$kind eq "gate" && $domain eq "clk" && ![llength $gates] && ![string match $root_gate_pattern $name]} {
            dict incr free_gates $internal_row($name)
        }
    }
    puts "Breakdown: gates on the free-running clk tree: [join [lmap {row number} $free_gates { format {%d %s} $number [dict get $rows $row] }] {, }]"

    # Sum each window's power by row
    set scene [sta::cmd_scene]
    set cells [get_cells *]
    foreach window {load idle} {
        read_power_window $check $work $windows $window
        set groups [power_groups $check $window]
        foreach {row label} $rows {
            dict set power $window $row 0.0
            dict set count $window $row 0
        }
        foreach cell $cells {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            set figures [sta::instance_power $cell $scene]
            if {[llength $figures] != 4 || ![string is double -strict [lindex $figures 3]]} {
                own_fail $check "power of $name not understood: $figures"
            }
            lassign $figures internal switching leakage
            set row_internal [expr {[info exists internal_row($name)] ? $internal_row($name) : "logic"}]
            set row_switching [expr {[info exists switching_row($name)] ? $switching_row($name) : "logic"}]
            dict set power $window $row_internal [expr {[dict get $power $window $row_internal] + $internal}]
            dict set power $window $row_switching [expr {[dict get $power $window $row_switching] + $switching}]
            dict set power $window leakage [expr {[dict get $power $window leakage] + $leakage}]
            dict set count $window $row_internal [expr {[dict get $count $window $row_internal] + 1}]
        }
        dict set total $window [dict get $groups cells]

        # Apply the case to the window's sums
        if {$case ne ""} {
            set case_step window
            puts "Breakdown: applying $case to the $window window"
            source $case
        }
    }
    set cell_count 0
    foreach row [dict keys [dict get $count idle]] { incr cell_count [dict get $count idle $row] }
    dict set count idle leakage $cell_count

    # Print the table and keep it beside the other results
    set lines {}
    lappend lines [format "Standard-cell power of %s by group, typical corner, parasitics %s" $def $parasitics]
    lappend lines [format "%-42s %7s %10s %7s %10s %7s" Group Cells "Idle mW" "Idle %" "Load mW" "Load %"]
    foreach window {load idle} { dict set sum $window 0.0 }
    foreach {row label} $rows {
        if {$row in {root_gate always_on} && [dict get $count idle $row] == 0} continue
        set figures {}
        foreach window {idle load} {
            set value [dict get $power $window $row]
            dict set sum $window [expr {[dict get $sum $window] + $value}]
            lappend figures [expr {1e3 * $value}] [expr {100 * $value / max(1e-12, [dict get $total $window])}]
        }
        lappend lines [format "%-42s %7d %10.3f %7.1f %10.3f %7.1f" $label [dict get $count idle $row] {*}$figures]
    }
    lappend lines [format "%-42s %7s %10.3f %7s %10.3f" "sum of the groups" "" [expr {1e3 * [dict get $sum idle]}] "" [expr {1e3 * [dict get $sum load]}]]
    lappend lines [format "%-42s %7s %10.3f %7s %10.3f" "standard cells in the power report" "" [expr {1e3 * [dict get $total idle]}] "" [expr {1e3 * [dict get $total load]}]]
    set report $::env(OWN_WORK)/power_breakdown.txt
    if {$case ne ""} {
        set report $::env(OWN_WORK)/cases/[file rootname [file tail $case]].txt
        file mkdir [file dirname $report]
    }
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "Breakdown: table written to $report"

    # Demand that the groups add up to the report's standard-cell power
    foreach window {idle load} {
        set difference [expr {abs([dict get $sum $window] - [dict get $total $window]) / max(1e-12, [dict get $total $window])}]
        set figure [format "%s window: groups add up to %.3f mW against %.3f mW of standard cells, %.2f%% apart (at most %.1f%%)" \
            $window [expr {1e3 * [dict get $sum $window]}] [expr {1e3 * [dict get $total $window]}] \
            [expr {100 * $difference}] [expr {100 * $sum_tolerance}]]
        if {$difference > $sum_tolerance} {
            own_fail $check $figure
        }
        puts "PASS $check: $figure"
    }
} message]} {
    own_fail $check "stopped: $message"
}
exit 0
