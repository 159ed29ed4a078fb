# Late change on the routed layout

source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage_corners base
set block [ord::get_db_block]
set db [ord::get_db]
set_route_layers
set_extraction_rules_file $extraction_rules
set_dont_use $hold_dont_use

# Limits of the late change
# A leaf may drive as many sinks as Liberty's fanout limit, 8.
set added_limit 150
set moved_limit 400
set leaf_limit 8

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Lock or free the base cells around a legalization
proc lock_base {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_location [plain [$inst getName]]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

# List the clock network's cells and every sink it drives
proc clock_network {} {
    set block [ord::get_db_block]
    set cells {}
    set sinks {}
    set pending [lmap port {clk pclk} { [$block findBTerm $port] getNet }]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
                lappend sinks "[plain [$inst getName]]/[[$term getMTerm] getName]"
                continue
            }
            lappend cells [plain [$inst getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [list [lsort -unique $cells] [lsort -unique $sinks]]
}

# Note the base cells, their places and the clock network
remove_fillers
set base_location [dict create]
set base_touch [dict create]
foreach inst [$block getInsts] {
    dict set base_location [plain [$inst getName]] [$inst getLocation]
    dict set base_touch [plain [$inst getName]] [$inst isDoNotTouch]
}
lassign [clock_network] base_clock_cells base_clock_sinks
puts "ECO: [dict size $base_location] base cells without fill, [llength $base_clock_cells] clock cells"

# Find cells and nets by their plain names
set inst_of [dict create]
foreach inst [$block getInsts] { dict set inst_of [plain [$inst getName]] $inst }
set net_of [dict create]
foreach net [$block getNets] { dict set net_of [plain [$net getName]] $net }

# Apply the patch
# Routes of every net whose pins change are destroyed later, so that the
# router rebuilds them rather than keep a wire to a pin that left.
set patch_file $::env(ECO_PATCH)
global_route -start_incremental
set touched [dict create]
set new_cells {}
set new_flops {}
set moved_pins 0
set removed_cells 0
set patch [open $patch_file]
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            set net [odb::dbNet_create $block [escaped $name]]
            if {$net eq "NULL"} { utl::error FLW 70 "patch adds net $name, which the layout already has" }
            dict set net_of $name $net
        }
        cell - flop {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { utl::error FLW 60 "patch line names an unknown cell $master_name: $line" }
            set inst [odb::dbInst_create $block $master [escaped $name]]
            if {$inst eq "NULL"} { utl::error FLW 71 "patch adds cell $name, which the layout already has" }
            dict set inst_of $name $inst
            lappend new_cells $inst
            if {$kind eq "flop"} {
                lassign $fields kind name master_name leaf chain position
                lappend new_flops [list $name $leaf $chain $position]
            }
        }
        connect {
            lassign $fields kind inst_name pin net_name
            if {![dict exists $inst_of $inst_name] || ![dict exists $net_of $net_name]} {
                utl::error FLW 61 "patch line names a cell or net that the layout lacks: $line"
            }
            set term [[dict get $inst_of $inst_name] findITerm $pin]
            if {$term eq "NULL"} { utl::error FLW 62 "$inst_name has no pin $pin" }
            if {[$term getNet] ne "NULL"} {
                dict set touched [plain [[$term getNet] getName]] 1
                $term disconnect
                incr moved_pins
            }
            $term connect [dict get $net_of $net_name]
            dict set touched $net_name 1
        }
        remove {
            set name [lindex $fields 1]
            if {![dict exists $inst_of $name]} { utl::error FLW 61 "patch removes a cell that the layout lacks: $line" }
            set inst [dict get $inst_of $name]
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                    dict set touched [plain [[$term getNet] getName]] 1
                }
            }
            odb::dbInst_destroy $inst
            dict unset inst_of $name
            incr removed_cells
        }
        default {
            utl::error FLW 63 "patch line not understood: $line"
        }
    }
}
close $patch
foreach flop $new_flops {
    lassign $flop name leaf chain position
    puts "ECO: new flop $name on $leaf, chain $chain position $position"
}
puts "ECO: patch adds [llength $new_cells] cells, removes $removed_cells and moves $moved_pins pins"

# Remove nets that the patch left without pins
foreach name [dict keys $touched] {
    if {![dict exists $net_of $name]} continue
    set net [dict get $net_of $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset net_of $name
        dict unset touched $name
    }
}

# Name each leaf of the new flops with its sinks
set report [open $build/eco_config_leaves.rpt w]
set over 0
foreach leaf [lsort -unique [lmap flop $new_flops { lindex $flop 1 }]] {
    set net [[[dict get $inst_of $leaf] findITerm X] getNet]
    set sinks [lmap term [$net getITerms] { if {[$term isInputSignal]} { plain [[$term getInst] getName] } else continue }]
    puts $report "Leaf: [$net getName] driven by $leaf, [llength $sinks] sinks"
    foreach sink $sinks { puts $report "    $sink" }
    puts "ECO: leaf $leaf drives [llength $sinks] sinks"
    if {[llength $sinks] > $leaf_limit} { incr over }
}
close $report
if {$over} {
    utl::error FLW 69 "$over leaves drive over $leaf_limit sinks"
}

# Trace the scan chains and check their balance
set scan_cells [lsort -unique [dict values $scan_twins]]
set report [open $build/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {$net ne "NULL"} {
        set next ""
        set pending [list $net]
        while {[llength $pending] && $next eq ""} {
            set current [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {($pin eq "SCD" && $master in $scan_cells) || ($pin eq "D" && $master eq $lockup_cell)} {
                    set next $inst
                    break
                }
                if {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" && [llength [$inst getITerms]] <= 4} {
                    lappend pending [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq ""} break
        if {[[$next getMaster] getName] eq $lockup_cell} {
            puts $report "$chain lockup [plain [$next getName]]"
        } else {
            puts $report "$chain flop [plain [$next getName]]"
            incr count
        }
        set net [[$next findITerm Q] getNet]
        if {$count > 100000} break
    }
    lappend lengths $count
}
close $report
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "ECO: scan chains of [join $lengths {, }] flops"
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_cells} { incr scan_flops }
}
if {[::tcl::mathop::+ {*}$lengths] != $scan_flops} {
    utl::error FLW 33 "the chains hold [::tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
}
if {$longest - $shortest > $scan_balance * $longest} {
    utl::error FLW 32 "chains of $shortest to $longest flops differ by over [expr {100 * $scan_balance}]%"
}

# Place each new cell at the middle of the cells it connects
# Nets of more than a dozen pins are left out, because a reset or scan
# enable tree would pull a cell to the middle of its sinks. The new flops'
# outputs are left out of the logic's places too, so that the logic stays
# with its other inputs and the new flops' wires run the distance instead.
# Cells that only meet other new cells wait for those to be placed.
set flop_outputs {}
foreach flop $new_flops {
    lappend flop_outputs [[[dict get $inst_of [lindex $flop 0]] findITerm Q] getNet]
}
set core [$block getCoreArea]
set unplaced $new_cells
set stalled 0
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 13} continue
            lappend nets $net
        }
        set logic_nets [lmap net $nets { if {$net in $flop_outputs} continue; set net }]
        if {[llength $logic_nets] && [$inst findITerm Q] eq "NULL" && !$stalled} { set nets $logic_nets }
        foreach net $nets {
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
                set box [$cell getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {!$count} {
            lappend waiting $inst
            continue
        }
        set x [expr {min(max(round($sum_x / $count), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(round($sum_y / $count), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set stalled [expr {[llength $waiting] == [llength $unplaced]}]
    set unplaced $waiting
}
if {[llength $unplaced]} {
    utl::error FLW 64 "[llength $unplaced] new cells connect nothing placed, such as [[lindex $unplaced 0] getName]"
}

# Legalize the new cells around the locked base
lock_base LOCKED
detailed_placement
lock_base PLACED
set report [open $build/eco_cells.rpt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $report [format "%s %s at %.2f %.2f" [plain [$inst getName]] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
global_connect

# Route the patched nets on the gcell grid, then on the tracks
foreach name [dict keys $touched] {
    set net [dict get $net_of $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
set patch_routes [dict size $touched]

# Time the patched layout on extracted wires
# Global-route estimates of the base's routed nets read some slews far over
# the limit where the extracted wires meet it, and repair would then buffer
# base logic that needs nothing.
extract_corners
report_stage_timing eco_routed

# Repair timing of the change alone
# Base cells are held with dont_touch, so that repair only buffers the
# patched paths, and never sizes, moves or rebuilds a cell of the base or its
# clock tree. A hold margin just under 0 keeps hold repair from padding base
# endpoints that already meet hold.
set eco_hold_margin -0.001
foreach inst [$block getInsts] {
    if {[dict exists $base_location [plain [$inst getName]]]} { $inst setDoNotTouch 1 }
}
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [plain [$inst getName]] 1 }
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -skip_cell_moves -skip_placing_again
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [plain [$inst getName]]] && ![string match FILLER* [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts "ECO: repair added [llength $repair_cells] cells"
lock_base LOCKED
detailed_placement
lock_base PLACED
foreach inst $repair_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [plain [$net getName]] 1
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}
global_route -end_incremental
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $base_touch $name]} { $inst setDoNotTouch [dict get $base_touch $name] }
}

# Route the repaired nets on the tracks
if {[llength $repair_cells]} {
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
}

# Repair antennas with diodes and route again, a few rounds at most
set diodes 0
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    puts "ECO: antenna round $round, $violations nets in violation"
    if {!$violations} break
    set before_diodes [llength [$block getInsts]]
    global_route -start_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    incr diodes [expr {[llength [$block getInsts]] - $before_diodes}]
    lock_base LOCKED
    detailed_placement
    lock_base PLACED
    global_route -end_incremental
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
}
if {[check_antennas]} {
    utl::error FLW 65 "antenna violations remain after three rounds of repair"
}

# Fill the gaps again and check the layout
filler_placement $fill_cells
global_connect
check_placement -verbose
check_macros
check_supplies
detailed_route -check_only -output_drc $build/eco_check_drc.rpt
if {[file size $build/eco_check_drc.rpt]} {
    utl::error FLW 56 "the router's check finds violations, listed in eco_check_drc.rpt"
}

# Hold the base to its places and the clock tree to its cells
set moved_cells {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $base_location $name] && [$inst getLocation] ne [dict get $base_location $name]} {
        lappend moved_cells $name
    }
}
if {[llength $moved_cells]} {
    utl::error FLW 66 "[llength $moved_cells] base cells moved, such as [lindex $moved_cells 0]"
}
lassign [clock_network] clock_cells clock_sinks
set flop_names [lmap flop $new_flops { lindex $flop 0 }]
set new_sinks {}
foreach sink $clock_sinks {
    if {$sink ni $base_clock_sinks} { lappend new_sinks $sink }
}
set foreign [lmap sink $new_sinks { if {[regsub {/[^/]*$} $sink {}] in $flop_names} continue; set sink }]
if {$clock_cells ne $base_clock_cells || [llength $foreign] || [llength $new_sinks] != [llength $new_flops]} {
    utl::error FLW 67 "the clock tree changed beyond the new flops' clock pins"
}
puts "ECO: no base cell moved, clock tree of [llength $clock_cells] cells kept, [llength $new_sinks] new sinks"

# Count the change against its limits
set added [expr {[llength $new_cells] + [llength $repair_cells] + $diodes}]
puts "ECO: $added cells added ([llength $new_cells] patched, [llength $repair_cells] by repair, $diodes diodes), $removed_cells removed, $moved_pins pins moved"
puts "ECO: [dict size $touched] nets rerouted ($patch_routes by the patch, [expr {[dict size $touched] - $patch_routes}] by repair)"
if {$added > $added_limit || $moved_pins > $moved_limit} {
    utl::error FLW 68 "the change adds $added cells and moves $moved_pins pins, over $added_limit and $moved_limit"
}

# Write the database, DEF and netlist
write_verilog $build/eco.v
save_stage eco

# Report clocks and timing on extracted wires at both corners
extract_corners
report_clock_tree $build/eco_clock.rpt [list $clock_skew_limit $clock_insertion_limit]
report_stage_timing eco

# Report the paths through the change and into the new flops at both corners
# A new flop's data pin can hang on a base net with no new cell before it, so
# its own inputs are queried too, all but the clock pin on its leaf.
set leaf_nets [lmap flop $new_flops { [[[dict get $inst_of [lindex $flop 1]] findITerm X] getNet] getName }]
set change_pins {}
set flop_pins {}
foreach inst [concat $new_cells $repair_cells] {
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        if {[$term isOutputSignal]} {
            lappend change_pins $pin
        } elseif {[$inst findITerm Q] ne "NULL" && [$term isInputSignal] && [[$term getNet] getName] ni $leaf_nets} {
            lappend flop_pins $pin
        }
    }
}
foreach {corner kind check} {slow max setup fast min hold} {
    report_checks -path_delay $kind -corner $corner -through $change_pins -group_path_count 5 \
        -format full_clock_expanded > $build/eco_change_$check.rpt
    set paths [find_timing_paths -through $change_pins -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $flop_pins]} {
        report_checks -path_delay $kind -corner $corner -to $flop_pins -group_path_count 5 \
            -format full_clock_expanded >> $build/eco_change_$check.rpt
        lappend paths {*}[find_timing_paths -to $flop_pins -path_delay $kind -corner $corner -group_path_count 1]
    }
    set path ""
    foreach candidate $paths {
        if {$path eq "" || [$candidate slack] < [$path slack]} { set path $candidate }
    }
    puts [format "ECO: worst %s slack through and into the change at the %s corner %.3f ns, from %s to %s" $check \
        $corner [expr {[$path slack] * 1e9}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
