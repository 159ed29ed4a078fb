# Root gate and always-on branch

# Stand the root gate under the clk pin
# It keeps the place that global placement fixed it at, just below the port
# strip, and the trunk's first buffer takes its output.
proc standby_place_gate {} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $::root_gate_pattern [$inst getName]]} { lappend gates $inst }
    }
    if {[llength $gates] != 1} {
        utl::error FLW 60 "[llength $gates] instances match root_gate_pattern $::root_gate_pattern, 1 expected"
    }
    set gate [lindex $gates 0]
    set port_net [[$block findBTerm clk] getNet]
    if {[[$gate findITerm CLK] getNet] ne $port_net} {
        utl::error FLW 61 "the root gate [$gate getName] does not hang on the clk port"
    }
    if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
        utl::error FLW 62 "the root gate [$gate getName] drives nothing"
    }
    set pin_x [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
    if {[$gate getPlacementStatus] ni {FIRM LOCKED}} {
        place_at $gate $pin_x [expr {$::core_top - ceil($::north_region_depth / $::row_height + 1) * $::row_height}]
        $gate setPlacementStatus FIRM
    }
    lassign [$gate getLocation] x y
    puts [format "Clock: root gate %s at %.1f %.1f, %.1f um from the clk pin" [$gate getName] [microns $x] [microns $y] \
        [expr {abs([microns $x] - $pin_x) + $::core_top - [microns $y]}]]
    set ::root_gate $gate
}

# Stand the first trunk buffer against the gate
# The gate is a weak driver, and the wire down to the middle of the north band
# cost 0.1 ns of insertion on a slow edge into the trunk, more than
# the longer span from this buffer to the next one gives back.
proc standby_place_first_trunk {} {
    lassign [location_of $::root_gate] x y
    place_at $::trunk(0) $::trunk_x [expr {$y - $::row_height}]
    puts [format "Clock: first trunk buffer moved against the root gate, at %.1f %.1f" $::trunk_x [expr {$y - $::row_height}]]
}

# Take the always-on sinks off clk until the tree below the gate is built
# Every load of the clk port but the gate belongs to the always-on branch: its
# registers, register-level gates and leaves. The tree builder then sees only
# the gate on the port, and the branch is built and balanced after it.
proc standby_detach_always_on {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set ::always_on_sinks {}
    set ::always_on_kept {}
    foreach term [sinks_of $port_net] {
        set inst [$term getInst]
        if {$inst eq $::root_gate} continue
        lappend ::always_on_sinks $term

        # Free the reserved leaves until the branch is built
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend ::always_on_kept $inst
        }
        $term disconnect
    }
    if {![llength $::always_on_sinks]} {
        utl::error FLW 63 "no sink of clk lies ahead of the root gate"
    }
    puts "Clock: [llength $::always_on_sinks] always-on sinks kept off the tree until it is built"
}

# Hang the gate on the port itself and check that it still drives the trunk
# The tree builder puts a root buffer on the port, and the gate behind it
# would add its own delay to that buffer's: together they left the latest
# registers at the insertion limit. The gate, a small load beside the pin,
# takes the port directly instead, and the always-on stem hangs beside it.
proc standby_check_root {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set gate_clock [$::root_gate findITerm CLK]
    set driver ""
    foreach term [[$gate_clock getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver ne "" && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] eq $port_net
        && [llength [sinks_of [$gate_clock getNet]]] == 1} {
        set net [$gate_clock getNet]
        $gate_clock disconnect
        $gate_clock connect $port_net
        puts "Clock: root buffer [$driver getName] taken out, the gate takes the clk port"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set net [[$::root_gate findITerm CLK] getNet]
    set found 0
    for {set hops 0} {$hops < $::clock_balance_hops} {incr hops} {
        if {[upstream_of $net $hops] eq $port_net} { set found 1 }
    }
    if {!$found} {
        utl::error FLW 64 "the root gate no longer hangs on the clk port"
    }
    if {[[$::trunk(0) findITerm A] getNet] eq "NULL"} {
        utl::error FLW 65 "the first trunk buffer has no input"
    }
    puts "Clock: root gate [$::root_gate getName] hangs on the clk port and drives the trunk"
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Name the registers that a sink clocks: itself, or the loads of its outputs
proc clocked_names {inst} {
    if {[$inst findITerm Q] ne "NULL"} { return [list [$inst getName]] }
    set names {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [sinks_of [$term getNet]] { lappend names [[$load getInst] getName] }
    }
    return $names
}

# Build a chain of coarse delay cells, then fine buffers, between two points
# Any earlier chain of that name goes first. The chain's output net is returned.
proc build_chain {name input coarse fine from to} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
            set net [output_of $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set cells [concat [lrepeat $coarse $::always_on_coarse_cell] [lrepeat $fine $::always_on_fine_cell]]
    lassign $from x0 y0
    lassign $to x1 y1
    set stage 0
    foreach master $cells {
        set fraction [expr {($stage + 0.5) / [llength $cells]}]
        set inst [add_buffer ${name}_$stage $master $input \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        set input [output_of $inst]
        incr stage
    }
    return $input
}

# Split a delay into coarse and fine cells
# A coarse cell is taken where it overshoots by half a fine step at most.
proc chain_cells {delay} {
    set delay [expr {max($delay, 0.0)}]
    set coarse [expr {int(($delay + 0.5 * $::always_on_fine_delay) / $::always_on_coarse_delay)}]
    set fine [expr {max(0, round(($delay - $coarse * $::always_on_coarse_delay) / $::always_on_fine_delay))}]
    return [list $coarse $fine]
}

# Move a chain's delay by a change, in fine steps on the coarse cells it has
# Coarse cells are traded only where the fine ones run out or grow past two
# coarse steps' worth, since the two kinds differ from their nominal delays
# and the split would swing between rounds.
proc adjust_chain {cells change} {
    lassign $cells coarse fine
    set per_coarse [expr {round($::always_on_coarse_delay / $::always_on_fine_delay)}]
    set fine [expr {$fine + round($change / $::always_on_fine_delay)}]
    while {$fine < 0 && $coarse > 0} {
        incr coarse -1
        incr fine $per_coarse
    }
    while {$fine >= 2 * $per_coarse} {
        incr coarse
        incr fine -$per_coarse
    }
    return [list $coarse [expr {max($fine, 0)}]]
}

proc chain_delay {cells} {
    lassign $cells coarse fine
    return [expr {$coarse * $::always_on_coarse_delay + $fine * $::always_on_fine_delay}]
}

# Wire the stem and each group's trim chain for the present delays
proc standby_wire_chains {} {
    set ::always_on_stem_out [build_chain always_on_stem $::always_on_root_net {*}$::always_on_chain(stem) \
        $::always_on_stem_from $::always_on_stem_to]
    set run_input [$::always_on_run_first findITerm A]
    $run_input disconnect
    $run_input connect $::always_on_stem_out
    foreach group $::always_on_group_names {
        if {$group in $::always_on_tap_groups} {
            set tap_net [output_of $::always_on_tap($group)]
            set from [location_of $::always_on_tap($group)]
        } elseif {$group eq $::always_on_run_group} {
            set tap_net [output_of $::always_on_run_last]
            set from [location_of $::always_on_run_last]
        } else {
            set tap_net $::always_on_stem_out
            set from $::always_on_stem_to
        }
        set root_input [$::always_on_root($group) findITerm A]
        $root_input disconnect
        $root_input connect [build_chain always_on_${group}_trim $tap_net {*}$::always_on_chain($group) \
            $from [location_of $::always_on_root($group)]]
    }
    foreach item $::always_on_leaves {
        lassign $item group name leaf
        set leaf_input [$leaf findITerm A]
        $leaf_input disconnect
        $leaf_input connect [build_chain ${name}_trim [output_of $::always_on_root($group)] 0 $::always_on_chain($name) \
            [location_of $::always_on_root($group)] [location_of $leaf]]
    }
}

# Read the mean arrival of each group and of the gated registers
proc standby_group_arrivals {} {
    set arrivals [sink_arrivals clk]
    set by_name {}
    foreach item [dict get $arrivals registers] {
        lassign $item name arrival
        dict set by_name [string map {\\ {}} $name] $arrival
    }
    set result {}
    set branch_pins {}
    foreach group [concat $::always_on_group_names [lmap item $::always_on_leaves { lindex $item 1 }]] {
        set values {}
        foreach pin $::always_on_pins($group) {
            if {![dict exists $by_name $pin]} {
                utl::error FLW 66 "no clock arrival at $pin of the always-on group $group"
            }
            lappend values [dict get $by_name $pin]
            dict set branch_pins $pin 1
        }
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        dict set result $group [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set sum 0.0
    set count 0
    dict for {pin arrival} $by_name {
        if {[dict exists $branch_pins $pin]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    dict set result gated [expr {$sum / $count}]
    return $result
}

# Collect the register clock pins below a group's root
proc register_pins_below {inst} {
    set pins {}
    set pending [list [output_of $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [sinks_of $net] {
            set load [$term getInst]
            if {[$load findITerm Q] ne "NULL"} {
                lappend pins [string map {\\ {}} "[$load getName]/[[$term getMTerm] getName]"]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $pins
}

# Build the always-on branch and balance it with the gated tree
proc standby_build_always_on {} {
    set block [ord::get_db_block]
    set ::always_on_root_net [[$::root_gate findITerm CLK] getNet]

    # Sort the sinks into groups by the registers they clock
    set ::always_on_group_names [dict keys $::always_on_groups]
    foreach group $::always_on_group_names { set members($group) {} }
    set unmatched {}
    foreach term $::always_on_sinks {
        set inst [$term getInst]
        set home ""
        foreach name [clocked_names $inst] {
            foreach group $::always_on_group_names {
                foreach pattern [dict get $::always_on_groups $group] {
                    if {$home eq "" && [string match $pattern $name]} { set home $group }
                }
            }
        }
        if {$home eq ""} {
            lappend unmatched $term
        } else {
            lappend members($home) $term
        }
    }
    foreach group $::always_on_group_names {
        if {![llength $members($group)]} {
            utl::error FLW 67 "no always-on sink clocks a register of group $group"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach term $members($group) {
            lassign [location_of [$term getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre($group) [list [expr {$sum_x / [llength $members($group)]}] [expr {$sum_y / [llength $members($group)]}]]
    }

    # Give each sink that matches no group to the nearest one
    foreach term $unmatched {
        lassign [location_of [$term getInst]] x y
        set nearest ""
        set distance inf
        foreach group $::always_on_group_names {
            lassign $centre($group) group_x group_y
            set length [expr {abs($x - $group_x) + abs($y - $group_y)}]
            if {$length < $distance} {
                set nearest $group
                set distance $length
            }
        }
        lappend members($nearest) $term
        puts [format "Clock: always-on sink %s joins group %s, %.0f um away" [[$term getInst] getName] $nearest $distance]
    }

    # Hang each group on a root buffer through leaves of one kind of sink each
    # A clock gate or a leaf buffer adds its own delay to its registers, so
    # gates, buffers and registers get leaves apart, and each leaf a trim of its own.
    set ::always_on_leaves {}
    foreach group $::always_on_group_names {
        set sum_x 0.0
        set sum_y 0.0
        foreach term $members($group) {
            lassign [location_of [$term getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set root_x [expr {$sum_x / [llength $members($group)]}]
        set root_y [expr {$sum_y / [llength $members($group)]}]
        set root [add_buffer always_on_${group}_root $::always_on_root_cell $::always_on_root_net $root_x $root_y]
        [$root findITerm A] disconnect
        set ::always_on_root($group) $root
        set leaf_index 0
        foreach kind {gate buffer register} {
            set sinks {}
            foreach term $members($group) {
                set inst [$term getInst]
                if {[$inst findITerm GCLK] ne "NULL"} {
                    set sink_kind gate
                } elseif {[$inst findITerm Q] ne "NULL"} {
                    set sink_kind register
                } else {
                    set sink_kind buffer
                }
                if {$sink_kind eq $kind} {
                    lappend sinks [list $term [lindex [location_of $inst] 0]]
                }
            }
            if {![llength $sinks]} continue
            set sinks [lmap item [lsort -real -index 1 $sinks] { lindex $item 0 }]
            set leaves [expr {int(ceil(double([llength $sinks]) / $::clock_leaf_size))}]
            set per_leaf [expr {int(ceil(double([llength $sinks]) / $leaves))}]
            for {set start 0} {$start < [llength $sinks]} {incr start $per_leaf} {
                set leaf_sinks [lrange $sinks $start [expr {$start + $per_leaf - 1}]]
                set sum_x 0.0
                set sum_y 0.0
                foreach term $leaf_sinks {
                    lassign [location_of [$term getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set name always_on_${group}_leaf_$leaf_index
                set leaf [add_buffer $name $::always_on_leaf_cell [output_of $root] \
                    [expr {$sum_x / [llength $leaf_sinks]}] [expr {$sum_y / [llength $leaf_sinks]}]]
                foreach term $leaf_sinks { $term connect [output_of $leaf] }
                lappend ::always_on_leaves [list $group $name $leaf]
                set ::always_on_chain($name) 0
                incr leaf_index
            }
        }
        puts [format "Clock: always-on group %s of %d sinks on %d leaves below its root at %.1f %.1f" \
            $group [llength $members($group)] $leaf_index $root_x $root_y]
    }

    # Lay the stem along the row of the gate, eastwards
    set gate_location [location_of $::root_gate]
    set ::always_on_stem_from [list [expr {[lindex $gate_location 0] + 10.0}] [lindex $gate_location 1]]
    set ::always_on_stem_to [list [expr {[lindex $gate_location 0] + 10.0 + 8 * $::always_on_chain_pitch}] [lindex $gate_location 1]]

    # Lay the run from the end of the stem to the root of its group
    # Each repeater drives one pitch of wire, and each tapped group takes its
    # trim chain from the repeater nearest its root.
    lassign $::always_on_stem_to x0 y0
    lassign [location_of $::always_on_root($::always_on_run_group)] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, round($length / $::always_on_run_pitch))}]
    set input $::always_on_root_net
    set run {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [add_buffer always_on_run_$stage $::always_on_run_cell $input \
            [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        lappend run $buffer
        set input [output_of $buffer]
    }
    set ::always_on_run_first [lindex $run 0]
    set ::always_on_run_last [lindex $run end]
    puts [format "Clock: always-on run of %.0f um to group %s with %d %s" $length $::always_on_run_group $stages $::always_on_run_cell]
    foreach group $::always_on_tap_groups {
        lassign [location_of $::always_on_root($group)] group_x group_y
        set distance inf
        foreach buffer $run {
            lassign [location_of $buffer] x y
            if {abs($x - $group_x) + abs($y - $group_y) < $distance} {
                set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
                set ::always_on_tap($group) $buffer
            }
        }
        puts [format "Clock: always-on group %s taps the run at %s, %.0f um from its root" \
            $group [$::always_on_tap($group) getName] $distance]
    }
    foreach group $::always_on_group_names {
        set ::always_on_pins($group) [register_pins_below $::always_on_root($group)]
    }
    foreach item $::always_on_leaves {
        lassign $item group name leaf
        set ::always_on_pins($name) [register_pins_below $leaf]
    }

    # Tune the stem on the run's group and each trim on its own group
    # The stem moves every group alike, so each trim is set after the stem's change.
    set ::always_on_chain(stem) {0 0}
    foreach group $::always_on_group_names { set ::always_on_chain($group) {0 0} }

    # Trim each leaf to the latest leaf of its group, whose delay the group's
    # own trim then sets
    set best {}
    set best_error inf
    set best_round -1
    for {set round 0} {$round < $::clock_tuning_rounds} {incr round} {
        standby_wire_chains
        global_connect
        detailed_placement
        estimate_on_routes
        set arrivals [standby_group_arrivals]
        set gated [dict get $arrivals gated]

        # Judge the groups against their targets and the leaves against their group
        set worst 0.0
        foreach group $::always_on_group_names {
            lassign [dict get $arrivals $group] mean earliest latest
            set error($group) [expr {$gated + [dict get $::always_on_targets $group] - $mean}]
            set worst [expr {max($worst, abs($error($group)))}]
            puts [format "Clock: round %d, always-on %s, stem %s, trim %s, %.3f to %.3f ns, mean %.3f for %.3f" \
                $round $group $::always_on_chain(stem) $::always_on_chain($group) $earliest $latest $mean \
                [expr {$gated + [dict get $::always_on_targets $group]}]]
        }
        foreach item $::always_on_leaves {
            lassign $item group name
            set spread [expr {[lindex [dict get $arrivals $name] 0] - [lindex [dict get $arrivals $group] 0]}]
            set worst [expr {max($worst, abs($spread))}]
        }
        if {$worst < $best_error} {
            set best_error $worst
            set best [array get ::always_on_chain]
            set best_round $round
        }
        if {$worst < $::always_on_tolerance} break

        # Bring each leaf to the latest of its group
        set changed 0
        foreach group $::always_on_group_names {
            set shift($group) 0.0
            set latest -inf
            foreach item $::always_on_leaves {
                lassign $item leaf_group name
                if {$leaf_group ne $group} continue
                set base($name) [expr {[lindex [dict get $arrivals $name] 0] - $::always_on_chain($name) * $::always_on_fine_delay}]
                set latest [expr {max($latest, $base($name))}]
            }
            foreach item $::always_on_leaves {
                lassign $item leaf_group name
                if {$leaf_group ne $group} continue
                set trim [expr {round(($latest - $base($name)) / $::always_on_fine_delay)}]
                set shift($group) [expr {$shift($group) + ($trim - $::always_on_chain($name)) * $::always_on_fine_delay \
                    * [llength $::always_on_pins($name)] / double([llength $::always_on_pins($group)])}]
                if {$trim != $::always_on_chain($name)} {
                    set ::always_on_chain($name) $trim
                    set changed 1
                }
            }
        }

        # Move the stem for the run's group, then each trim for the rest
        set stem_delay [chain_delay $::always_on_chain(stem)]
        set stem_step [expr {$error($::always_on_run_group) - $shift($::always_on_run_group)}]
        if {$round == 0} {
            set new_stem [chain_cells [expr {$stem_delay + $stem_step}]]
        } else {
            set new_stem [adjust_chain $::always_on_chain(stem) $stem_step]
        }
        set stem_change [expr {[chain_delay $new_stem] - $stem_delay}]
        if {$new_stem ne $::always_on_chain(stem)} { set changed 1 }
        set ::always_on_chain(stem) $new_stem
        foreach group $::always_on_group_names {
            if {$group eq $::always_on_run_group} continue
            set trim_step [expr {$error($group) - $shift($group) - $stem_change}]
            if {$round == 0} {
                set new_trim [chain_cells [expr {[chain_delay $::always_on_chain($group)] + $trim_step}]]
            } else {
                set new_trim [adjust_chain $::always_on_chain($group) $trim_step]
            }
            if {$new_trim ne $::always_on_chain($group)} { set changed 1 }
            set ::always_on_chain($group) $new_trim
        }
        if {!$changed} break
    }
    if {$best_round != $round} {
        array set ::always_on_chain $best
        standby_wire_chains
        global_connect
        detailed_placement
        puts "Clock: always-on branch back to the chains of round $best_round"
    }
    puts [format "Clock: always-on branch with stem %s, worst group or leaf %.3f ns from its target" $::always_on_chain(stem) $best_error]

    # Check that every group's root leads back to the gate's clock through the branch
    set hops 64
    foreach group $::always_on_group_names {
        set found 0
        for {set hop 0} {$hop < $hops} {incr hop} {
            if {[upstream_of [[$::always_on_root($group) findITerm A] getNet] $hop] eq $::always_on_root_net} { set found 1 }
        }
        if {!$found} {
            utl::error FLW 68 "the always-on group $group does not lead back to the clk root"
        }
    }
    foreach inst [$block getInsts] {
        if {[string match always_on_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach inst $::always_on_kept { $inst setDoNotTouch 1 }
}

# Report the always-on arrivals against the register mean
proc standby_report_branch {file} {
    set arrivals [standby_group_arrivals]
    set gated [dict get $arrivals gated]
    set report [open $file w]
    foreach group $::always_on_group_names {
        lassign [dict get $arrivals $group] mean earliest latest
        set line [format "Clock: always-on %s, %d registers, %.3f to %.3f ns, mean %.3f, %+.3f to %+.3f ns from the gated register mean %.3f" \
            $group [llength $::always_on_pins($group)] $earliest $latest $mean [expr {$earliest - $gated}] [expr {$latest - $gated}] $gated]
        puts $line
        puts $report $line
    }
    close $report
}

# Report the enable path of the root gate against the gate's own clock
proc standby_report_enable {file} {
    set pin [get_pins [$::root_gate getName]/GATE]
    report_checks -path_delay max -corner slow -to $pin -format full_clock_expanded > $file
    report_checks -path_delay min -corner fast -to $pin -format full_clock_expanded >> $file
    foreach {corner kind} {slow max fast min} {
        set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin] 0]
        if {$path eq ""} {
            utl::error FLW 69 "the root gate's enable is not timed"
        }
        puts [format "Clock: root gate enable %s slack %.3f ns at the %s corner" \
            [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] $corner]
    }
}
