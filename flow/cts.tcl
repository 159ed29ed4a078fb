# Clock tree

source flow/common.tcl
source flow/reports.tcl
open_stage_corners 7_detail_place
set block [ord::get_db_block]

set_route_layers
set_extraction_rules_file $extraction_rules
set_dont_use $repair_dont_use

proc place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set left [microns [$core xMin]]
    set bottom [microns [$core yMin]]
    set x [expr {$left + round(($x - $left) / $::site_width) * $::site_width}]
    set y [expr {$bottom + round(($y - $bottom) / $::row_height) * $::row_height}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Name each output net apart from its buffer, since netlist readers refuse a
# net and a cell of one name
proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    place_at $inst $x $y
    return $inst
}

proc output_of {inst} {
    return [[$inst findITerm X] getNet]
}

proc sinks_of {net} {
    return [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
}

# Find the lane bands and the channel east of the SRAMs
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set band_height [expr {($core_top - $core_bottom) / $lane_count}]
set sram_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_right [expr {max($sram_right, [microns [[$inst getBBox] xMax]])}]
    }
}
set trunk_x [expr {$sram_right + $clock_pin_offset}]

proc band_of {y} {
    set band [expr {int(($::core_top - $y) / $::band_height)}]
    return [expr {min(max($band, 0), $::lane_count - 1)}]
}

# Stand the root gate under the clk pin, where the settings name one
# The trunk then starts from the gate's output, and the sinks left on clk
# ahead of the gate make up the always-on branch, built after the tree.
if {[info exists root_gate_pattern]} {
    source flow/cts_standby.tcl
    standby_place_gate
}

# Lay the trunk down the channel, one buffer and one tap a band
# Each trunk buffer drives the next one, its band's tap and its band's SRAM branches.
set clk_net [[$block findBTerm clk] getNet]
if {[info exists root_gate]} {
    set clk_net [[$root_gate findITerm GCLK] getNet]
}
set clk_sinks [sinks_of $clk_net]
set input $clk_net
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set y [expr {$core_top - ($lane + 0.5) * $band_height}]
    set trunk($lane) [add_buffer clock_trunk_$lane $clock_trunk_cell $input $trunk_x $y]
    set tap($lane) [add_buffer clock_tap_$lane $clock_tap_cell [output_of $trunk($lane)] [expr {$trunk_x + 10.0}] $y]
    $trunk($lane) setDoNotTouch 1
    $tap($lane) setDoNotTouch 1
    set input [output_of $trunk($lane)]
    puts [format "Clock: trunk buffer and tap of lane %d at %.1f %.1f" $lane $trunk_x $y]
}
if {[info exists root_gate]} {
    standby_place_first_trunk
}

# Hand every clk sink to the tap of its band
# Each bank's gate comes off the tree here. It is placed beside its trunk
# buffer and drives the bank's branch, built later, to the SRAM port gates.
foreach term $clk_sinks {
    set inst [$term getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [regexp {u_lane(\d+)\W+u_bank(\d+)\W+u_bank_gate} [$inst getName] -> lane bank]} {
        $term disconnect
        set bank_gate($lane,$bank) $inst
        set sram_gates($lane,$bank) [lmap sink [sinks_of [$gated getNet]] { $sink getInst }]
        continue
    }
    lassign [$inst getLocation] x y
    $term disconnect
    $term connect [output_of $tap([band_of [microns $y]])]
}
puts "Clock: [llength $clk_sinks] clk sinks handed to the band taps"

# Move each bank gate beside its band's trunk buffer
# The gates stay off the clock until the tree below the taps is built, so
# that the tree builder neither buffers the trunk for them nor builds their branches.
foreach key [lsort [array names bank_gate]] {
    lassign [split $key ,] lane bank
    set gate_y 0.0
    foreach gate $sram_gates($key) {
        set gate_y [expr {$gate_y + [microns [lindex [$gate getLocation] 1]] / [llength $sram_gates($key)]}]
    }
    place_at $bank_gate($key) [expr {$trunk_x + $bank_gate_offset}] $gate_y
    puts [format "Clock: bank gate of lane %d bank %d beside the trunk at y %.1f, over %d SRAM port gates" \
        $lane $bank $gate_y [llength $sram_gates($key)]]
}

# Drive each bank gate's enable over the channel from a strong buffer
# The enable's last gate stays by the SRAM strip, about 1 mm from the trunk, and
# a small gate there gave the enable a slew of over 1 ns. Repair keeps the buffer.
foreach key [lsort [array names bank_gate]] {
    set enable_term [$bank_gate($key) findITerm GATE]
    set enable [$enable_term getNet]
    set driver ""
    foreach term [$enable getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
        utl::error FLW 21 "the enable of [$bank_gate($key) getName] has no driving cell"
    }
    lassign [$driver getLocation] x y
    set name bank_enable_buffer_[string map {, _} $key]
    set buffer [add_buffer $name $bank_enable_cell $enable [microns $x] [microns $y]]
    $enable_term disconnect
    $enable_term connect [output_of $buffer]
    $buffer setDoNotTouch 1
    puts [format "Clock: enable of bank gate %s buffered by %s at %.1f %.1f" $key $bank_enable_cell [microns $x] [microns $y]]
}

# Put the late change's registers on small leaves of their own
# Where the settings name reserved regions, each region's registers get leaves
# of their own, named after the region, so that every region keeps free sinks
# for later changes.
if {[info exists reserved_leaves]} {
    set leaf_regions $reserved_leaves
} else {
    set leaf_regions [list {} $config_leaf_registers]
}
if {[info exists spare_leaves]} {
    lappend leaf_regions {*}$spare_leaves
}
set leaf_index 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    foreach {region patterns} $leaf_regions {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend config_registers([list $region [[[$inst findITerm CLK] getNet] getName]]) $inst
                set found 1
                break
            }
        }
        if {$found} break
    }
}
foreach key [lsort [array names config_registers]] {
    lassign $key region net_name
    set net [$block findNet $net_name]
    set registers [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $config_registers($key)]
    if {$region eq "" && [llength [sinks_of $net]] <= $config_leaf_size} continue
    set groups [expr {int(ceil(double([llength $registers]) / $config_leaf_size))}]
    set per_group [expr {int(ceil(double([llength $registers]) / $groups))}]
    for {set start 0} {$start < [llength $registers]} {incr start $per_group} {
        set members [lrange $registers $start [expr {$start + $per_group - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach register $members {
            lassign [$register getLocation] x y
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
        }
        set leaf_name [expr {$region eq "" ? "config_leaf_$leaf_index" : "reserved_leaf_${region}_$leaf_index"}]
        set leaf [add_buffer $leaf_name $config_leaf_cell $net \
            [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        foreach register $members {
            set term [$register findITerm CLK]
            $term disconnect
            $term connect [output_of $leaf]
        }
        $leaf setDoNotTouch 1
        if {$region ne ""} {
            puts "Clock: $leaf_name drives [llength $members] registers of $region and keeps [expr {$clock_leaf_size - [llength $members]}] sinks free"
        }
        incr leaf_index
    }
}
puts "Clock: $leaf_index leaves made for the late change's registers"
if {[info exists root_gate]} {
    standby_detach_always_on
}
global_connect
detailed_placement

# Build the trees below the taps, through the clock gates
# The trunk, taps and leaves above are kept as placed, and the tree is balanced
# over every clk register behind them.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_tap_cell \
    -sink_clustering_size $clock_leaf_size -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
estimate_parasitics -placement

# Buffer the small gates whose flops lie far from them
# The tree builder puts no buffer below a gate of a few sinks, and a gate cell
# drives a long wire slowly. Where the settings give a span, a gate of a few
# flops whose farthest one lies further away drives them through a buffer
# among them. Gates that drive gates or SRAM pins keep their own branches.
if {[info exists gate_buffer_span]} {
    set spanned 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set sinks [sinks_of [$output getNet]]
        if {[llength $sinks] == 0 || [llength $sinks] > $clock_leaf_size} continue
        lassign [$inst getLocation] gate_x gate_y
        set farthest 0.0
        set sum_x 0.0
        set sum_y 0.0
        set buffered 0
        foreach term $sinks {
            set sink [$term getInst]
            if {[[$sink getMaster] getName] in $clock_buffers || [$sink findITerm GCLK] ne "NULL"
                || [[$sink getMaster] isBlock]} { set buffered 1 }
            lassign [$sink getLocation] x y
            set farthest [expr {max($farthest, [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]])}]
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
        }
        if {$buffered || $farthest <= $gate_buffer_span} continue
        set name gate_buffer_$spanned
        set buffer [add_buffer $name $config_leaf_cell [$output getNet] \
            [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
        foreach term $sinks {
            $term disconnect
            $term connect [output_of $buffer]
        }
        puts [format "Clock: %s drives %d sinks of %s, the farthest %.0f um from it" \
            $name [llength $sinks] [$inst getName] $farthest]
        incr spanned
    }
    puts "Clock: $spanned small gates buffered among their sinks"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Check that the trunk stands as placed
# The tree may add buffers above a tap to balance the bands, and one at the
# port, but every tap must still hang on its own trunk buffer.
# The north band sits nearest the port, so its tap may take several balancing
# buffers; each must still lead back to its own trunk buffer.
set clock_balance_hops 12
proc upstream_of {net hops} {
    for {set hop 0} {$hop < $hops} {incr hop} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set above [expr {$lane ? [output_of $trunk([expr {$lane - 1}])] : $clk_net}]
    set found 0
    for {set hops 0} {$hops < $clock_balance_hops} {incr hops} {
        if {[upstream_of [[$trunk($lane) findITerm A] getNet] $hops] eq $above} { set found 1 }
    }
    if {!$found} {
        utl::error FLW 51 "trunk buffer $lane no longer hangs on the trunk"
    }
    set found 0
    for {set hops 0} {$hops < $clock_balance_hops} {incr hops} {
        if {[upstream_of [[$tap($lane) findITerm A] getNet] $hops] eq [output_of $trunk($lane)]} { set found 1 }
    }
    if {!$found} {
        utl::error FLW 52 "the tap of lane $lane left the trunk"
    }
}
puts "Clock: trunk and taps stand as placed"
if {[info exists root_gate]} {
    standby_check_root
}

# Read the register mean on global routes
# The SRAM branches are long wires on upper layers, which the placement
# estimate prices too high, so they are judged on global routes.
proc estimate_on_routes {} {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
}
global_connect
detailed_placement
estimate_on_routes

# Even out the tree on global routes
# Detours around the SRAM rows make some leaves later than the placement estimate showed.
repair_clock_tree -max_skew $clock_route_skew -judge_by skew
global_connect
detailed_placement

# Time against the tree
# The port budgets now count from the registers' mean arrival, and the SRAM
# branches are judged in the same timing.
# The second reading in this session replaces each port's -max while the
# -min of the first, counted from the ideal edge, still stands, and the timer
# warns that the -min lies over the -max (STA-3438). The -min is replaced one
# line later, and the stages that read the constraints once never see it.
set ::clock_tree_built 1
read_constraints {STA-3438}
estimate_on_routes
set arrivals [sink_arrivals clk]
set register_mean [dict get $arrivals mean]
puts [format "Clock: clk registers %.3f to %.3f ns, mean %.3f ns, before the SRAM branches" \
    [dict get $arrivals min] [dict get $arrivals max] $register_mean]

# Build the always-on branch ahead of the root gate and balance it
if {[info exists root_gate]} {
    standby_build_always_on
}

# Build one branch a bank from its bank gate to its two SRAM port gates
# Each branch is a chain of buffers along the logic strip, lengthened until
# the SRAM clock pins arrive the specification's lead ahead of the register mean.
proc build_branch {lane bank stages} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match "sram_branch_${lane}_${bank}_*" [$inst getName]]} {
            set net [output_of $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set gates $::sram_gates($lane,$bank)
    set gate_x 0.0
    set gate_y 0.0
    foreach gate $gates {
        lassign [$gate getLocation] x y
        set gate_x [expr {$gate_x + [microns $x] / [llength $gates]}]
        set gate_y [expr {$gate_y + [microns $y] / [llength $gates]}]
    }
    set input [[$::bank_gate($lane,$bank) findITerm GCLK] getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$::trunk_x + ($gate_x - $::trunk_x) * $stage / double($stages)}]
        set buffer [add_buffer sram_branch_${lane}_${bank}_$stage $::clock_branch_cell $input $x $gate_y]
        set input [output_of $buffer]
    }
    foreach gate $gates {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $input
    }
}

proc sram_arrival {lane bank} {
    set total 0.0
    foreach gate $::sram_gates($lane,$bank) {
        set net [[$gate findITerm GCLK] getNet]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
            }
        }
    }
    return [expr {$total / [llength $::sram_gates($lane,$bank)]}]
}

set target [expr {$register_mean - $sram_clock_lead}]

# Keep the SRAM pins within the skew limit of the latest register
# Where the settings give a skew margin, the target moves later until the
# SRAM pins stand that margin inside the limit.
if {[info exists clock_skew_margin]} {
    set earliest [expr {[dict get $arrivals max] - $clock_skew_limit + $clock_skew_margin}]
    if {$target < $earliest} {
        puts [format "Clock: SRAM target %.3f ns moved to %.3f ns, %.3f ns inside the skew limit of the latest register at %.3f ns" \
            $target $earliest $clock_skew_margin [dict get $arrivals max]]
        set target $earliest
    }
}
# Hang each bank gate on its band's trunk buffer
foreach key [array names bank_gate] {
    [$bank_gate($key) findITerm CLK] connect [output_of $trunk([lindex [split $key ,] 0])]
}

# Start each branch with one repeater for every pitch of its length
# A shorter chain is slower, not faster, because the wire's delay then grows
# with the square of each span.
foreach key [array names sram_gates] {
    set length 0.0
    foreach gate $sram_gates($key) {
        set length [expr {$length + abs($trunk_x - [microns [lindex [$gate getLocation] 0]]) / [llength $sram_gates($key)]}]
    }
    set stages($key) [expr {max(1, round($length / $clock_branch_pitch))}]
    set best($key) [list $stages($key) 1e9]
    build_branch {*}[split $key ,] $stages($key)
    puts [format "Clock: SRAM branch %s of %.0f um starts with %d buffers" $key $length $stages($key)]
}
for {set round 0} {$round < $clock_tuning_rounds} {incr round} {
    global_connect
    detailed_placement
    estimate_on_routes
    set changed 0
    foreach key [lsort [array names sram_gates]] {
        set arrival [sram_arrival {*}[split $key ,]]
        puts [format "Clock: round %d, SRAM branch %s of %d buffers, SRAM pins at %.3f ns for %.3f" $round $key $stages($key) $arrival $target]
        if {abs($arrival - $target) < [lindex $best($key) 1]} {
            set best($key) [list $stages($key) [expr {abs($arrival - $target)}]]
        }
        set step [expr {round(($target - $arrival) / $clock_stage_delay)}]
        set next [expr {min(max($stages($key) + $step, 1), $sram_branch_stages_max)}]
        if {abs($arrival - $target) > 0.04 && $next != $stages($key)} {
            set stages($key) $next
            build_branch {*}[split $key ,] $next
            incr changed
        }
    }
    if {!$changed} break
}
foreach key [lsort [array names sram_gates]] {
    if {$stages($key) != [lindex $best($key) 0]} {
        build_branch {*}[split $key ,] [lindex $best($key) 0]
    }
    puts "Clock: SRAM branch of lane [lindex [split $key ,] 0] bank [lindex [split $key ,] 1] has [lindex $best($key) 0] buffers"
}

# Trim each branch by the size of its last buffer
# A whole stage moves the SRAM pins by about 0.1 ns. Where the settings list
# cells for the last stage, each is tried on every branch at once, since the
# branches share no wire, and each branch keeps the one nearest the target.
if {[info exists sram_branch_last_cells]} {
    foreach key [array names sram_gates] {
        set last($key) sram_branch_[string map {, _} $key]_[expr {[lindex $best($key) 0] - 1}]
        set trim($key) [list $clock_branch_cell 1e9]
    }
    foreach cell [concat $clock_branch_cell $sram_branch_last_cells] {
        foreach key [array names sram_gates] {
            [$block findInst $last($key)] swapMaster [[ord::get_db] findMaster $cell]
        }
        global_connect
        detailed_placement
        estimate_on_routes
        foreach key [lsort [array names sram_gates]] {
            set arrival [sram_arrival {*}[split $key ,]]
            puts [format "Clock: SRAM branch %s with a last %s, SRAM pins at %.3f ns for %.3f" $key $cell $arrival $target]
            if {abs($arrival - $target) < [lindex $trim($key) 1]} {
                set trim($key) [list $cell [expr {abs($arrival - $target)}]]
            }
        }
    }
    foreach key [lsort [array names sram_gates]] {
        [$block findInst $last($key)] swapMaster [[ord::get_db] findMaster [lindex $trim($key) 0]]
        puts [format "Clock: SRAM branch %s ends on %s, %.3f ns from the target" $key {*}$trim($key)]
    }
}

# Delay the pclk tree to the clk register mean
# In scan shift both clocks come from one source in phase, and the APB side's
# short tree would leave the crossings into clk short of hold at every corner.
# Where the settings name the clk registers that the APB side trades with,
# pclk aims at their mean instead.
proc pclk_partner_mean {} {
    set arrivals [sink_arrivals clk]
    if {![info exists ::pclk_partner_registers]} {
        return [dict get $arrivals mean]
    }
    set sum 0.0
    set count 0
    foreach item [dict get $arrivals registers] {
        lassign $item name arrival
        foreach pattern $::pclk_partner_registers {
            if {[string match $pattern $name]} {
                set sum [expr {$sum + $arrival}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        utl::error FLW 71 "no clk register matches the pclk partners $::pclk_partner_registers"
    }
    return [expr {$sum / $count}]
}
set pclk_target [expr {[info exists pclk_partner_registers] ? [pclk_partner_mean] : $register_mean}]
set pclk_stages [expr {int(($pclk_target - [dict get [sink_arrivals pclk] mean]) / $clock_stage_delay)}]
set pclk_port [[$block findBTerm pclk] getNet]
set pclk_root [odb::dbNet_create $block pclk_delayed]
foreach term [sinks_of $pclk_port] {
    $term disconnect
    $term connect $pclk_root
}
set pclk_x [microns [[[lindex [[$block findBTerm pclk] getBPins] 0] getBBox] xMin]]
set pclk_y [expr {$core_bottom + $row_height}]

proc build_pclk_delay {stages} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match pclk_delay_* [$inst getName]]} {
            set net [output_of $inst]
            odb::dbInst_destroy $inst
            if {$net ne $::pclk_root} { odb::dbNet_destroy $net }
        }
    }
    set input $::pclk_port
    for {set stage 0} {$stage < $stages} {incr stage} {
        set x [expr {$::pclk_x - $stage * $::pclk_delay_pitch}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::pclk_delay_cell] pclk_delay_$stage]
        set output [expr {$stage == $stages - 1 ? $::pclk_root : [odb::dbNet_create $block pclk_delay_${stage}_out]}]
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        place_at $buffer $x $::pclk_y
        set input $output
    }
}

set pclk_best {0 1e9}
for {set round 0} {$round < $clock_tuning_rounds} {incr round} {
    build_pclk_delay $pclk_stages
    set pclk_built $pclk_stages
    global_connect
    detailed_placement
    estimate_on_routes
    set pclk_mean [dict get [sink_arrivals pclk] mean]
    set clk_mean [pclk_partner_mean]
    puts [format "Clock: round %d, %d pclk delay buffers, pclk mean %.3f ns for %.3f" $round $pclk_stages $pclk_mean $clk_mean]
    if {abs($pclk_mean - $clk_mean) < [lindex $pclk_best 1]} {
        set pclk_best [list $pclk_stages [expr {abs($pclk_mean - $clk_mean)}]]
    }
    set step [expr {round(($clk_mean - $pclk_mean) / $clock_stage_delay)}]
    if {abs($pclk_mean - $clk_mean) < 0.05 || $step == 0} break
    set pclk_stages [expr {max($pclk_stages + $step, 1)}]
}
if {$pclk_built != [lindex $pclk_best 0]} {
    build_pclk_delay [lindex $pclk_best 0]
}
puts "Clock: pclk tree delayed by [lindex $pclk_best 0] buffers"

foreach inst [$block getInsts] {
    if {[string match sram_branch_* [$inst getName]] || [string match pclk_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect
detailed_placement

# Report the tree
estimate_on_routes
report_clock_tree $build/8_cts_clock.rpt
report_config_leaves $build/8_cts_config_leaves.rpt
if {[info exists root_gate]} {
    standby_report_branch $build/8_cts_always_on.rpt
}

# Repair setup, then hold with the delay cells
set_dont_use $hold_dont_use
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_on_routes
report_clock_tree $build/8_cts_clock_repaired.rpt [list $clock_skew_limit $clock_insertion_limit]
report_stage_timing 8_cts
if {[info exists root_gate]} {
    standby_report_branch $build/8_cts_always_on_repaired.rpt
    standby_report_enable $build/8_cts_root_enable.rpt
}
save_stage 8_cts
