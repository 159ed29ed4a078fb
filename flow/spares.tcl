# Spare cells

set db [ord::get_db]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

proc snap_to_rows {x y} {
    set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
    set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
    return [list $x $y]
}

# Tie an input low or high through a tie cell of its own
proc tie_pin {term level name x y} {
    set block [ord::get_db_block]
    set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$level ? "L_HI" : "L_LO"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    $term connect $net
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    return $net
}

# Find the clocks that spare flops can take
set gated_clock NULL
if {[info exists root_gate_pattern]} {
    foreach inst [$block getInsts] {
        if {[string match $root_gate_pattern [$inst getName]]} { set gated_clock [[$inst findITerm GCLK] getNet] }
    }
}
set spare_clocks [dict create gated $gated_clock always_on [[$block findBTerm clk] getNet] \
    pclk [[$block findBTerm pclk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the middle of a region's cells, out of the SRAMs and their halos
# A middle over an SRAM moves below its halo, with room for the group's rows.
proc region_centre {pattern} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 26 "no cell matches spare region $pattern"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [microns [$box xMin]] - $::macro_halo_x && $x < [microns [$box xMax]] + $::macro_halo_x
            && $y > [microns [$box yMin]] - $::macro_halo_y && $y < [microns [$box yMax]] + $::macro_halo_y} {
            set y [expr {[microns [$box yMin]] - $::macro_halo_y - 4 * $::spare_group_width / 3.0}]
        }
    }
    return [list $x $y]
}

# Lay each region's group down in rows around its centre
set spare_cells 0
set spare_flop_total 0
foreach {region fields} $spare_groups {
    lassign $fields pattern clock flops
    lassign [region_centre $pattern] centre_x centre_y
    set kinds {}
    foreach {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { lappend kinds $master }
    }
    for {set index 0} {$index < $flops} {incr index} { lappend kinds $spare_flop_cell }
    set x [expr {$centre_x - 0.5 * $spare_group_width}]
    set y $centre_y
    set counters {}
    foreach master $kinds {
        regsub {^sg13g2_} $master {} kind
        regsub {_\d+$} $kind {} kind
        if {$master eq $spare_flop_cell} { set kind flop }
        dict incr counters $kind
        set name spare_${region}_${kind}_[expr {[dict get $counters $kind] - 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lassign [snap_to_rows $x $y] cell_x cell_y
        $inst setLocation [dbu $cell_x] [dbu $cell_y]
        $inst setPlacementStatus PLACED
        set tie_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]

        # Tie the spare's inputs, and give a flop its clock and shift enable
        if {$master eq $spare_flop_cell} {
            set clock_net [dict get $spare_clocks $clock]
            if {$clock_net eq "NULL"} {
                utl::error FLW 27 "spare flops of $region want the $clock clock, which the design lacks"
            }
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable
            set low [tie_pin [$inst findITerm D] 0 tie_low_$name $tie_x $cell_y]
            [$inst findITerm SCD] connect $low
            tie_pin [$inst findITerm RESET_B] 1 tie_high_$name $tie_x $cell_y
            incr spare_flop_total
        } else {
            set low ""
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
                if {$low eq ""} {
                    set low [tie_pin $term 0 tie_low_$name $tie_x $cell_y]
                } else {
                    $term connect $low
                }
            }
            # Keep repair off the gates, whose outputs drive nothing
            $inst setDoNotTouch 1
        }
        incr spare_cells

        set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 4.0}]
        if {$x > $centre_x + 0.5 * $spare_group_width} {
            set x [expr {$centre_x - 0.5 * $spare_group_width}]
            set y [expr {$y - $row_height}]
        }
    }
    puts [format "Spares: %d cells and %d scan flops of %s at %.0f %.0f" \
        [expr {[llength $kinds] - $flops}] $flops $region $centre_x $centre_y]
}
puts "Spares: $spare_cells spare cells in all, $spare_flop_total of them scan flops"
