# Scan chain stitching

source flow/common.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cells [lsort -unique [dict values $scan_twins]]

proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list cell $term] }
    }
    return [list none {}]
}

# Find the port whose clock reaches a pin, through buffers and clock gates
proc clock_source {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "cell"} { return "" }
        set inst [$source getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set term [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set term [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# Tell whether a flop may be a synchronizer's first stage
# Its data then comes from a port, a tie cell or a flop of the other clock,
# through buffers and inverters at most.
proc first_stage {flop domain} {
    set term [$flop findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return 1 }
        lassign [driver_of $net] kind source
        if {$kind ne "cell"} { return 1 }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[$inst findITerm CLK] ne "NULL"} {
            return [expr {[clock_source [$inst findITerm CLK]] ne $domain}]
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return 0 }
        set term [lindex $inputs 0]
    }
    return 0
}

proc position {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Order flops along horizontal strips, west to east and back again
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [position $flop] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {-$row}] $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

# Put each spare flop right after the nearest flop of its own region
# Spares go in by name, whatever their position in the strips, and the chains
# are cut afterwards, so they count in the chains' balance.
proc place_spares {ordered} {
    set spares {}
    set others {}
    foreach flop $ordered {
        if {[string match spare_* [$flop getName]]} { lappend spares $flop } else { lappend others $flop }
    }
    foreach spare $spares {
        set pattern ""
        foreach {region fields} $::spare_groups {
            if {[string match spare_${region}_flop_* [$spare getName]]} { set pattern [lindex $fields 0] }
        }
        if {$pattern eq ""} {
            utl::error FLW 33 "[$spare getName] belongs to no spare region"
        }
        lassign [position $spare] spare_x spare_y
        set best -1
        set best_distance inf
        set index 0
        foreach flop $others {
            if {[string match $pattern [$flop getName]]} {
                lassign [position $flop] x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best < 0} {
            utl::error FLW 34 "no flop of the same clock matches $pattern for [$spare getName]"
        }
        puts [format "Scan: %s follows %s, %.0f um away" [$spare getName] [[lindex $others $best] getName] $best_distance]
        set others [linsert $others [expr {$best + 1}] $spare]
    }
    return $others
}

# Sort the flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set source [clock_source [$inst findITerm CLK]]
    switch $source {
        clk { lappend clk_flops $inst }
        pclk { lappend pclk_flops $inst }
        default { utl::error FLW 30 "[$inst getName]: clock not traced to clk or pclk" }
    }
}
set total [expr {[llength $clk_flops] + [llength $pclk_flops]}]
puts "Scan: [llength $clk_flops] clk flops, [llength $pclk_flops] pclk flops"

# Share the flops over the chains, lengths within one flop
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count)}]
}
if {[llength $pclk_flops] > [lindex $lengths $apb_chain]} {
    utl::error FLW 31 "[llength $pclk_flops] pclk flops do not fit in chain $apb_chain"
}

# Cut the clk flops into chains in placement order
# Strips from the north edge down keep each chain in a band of the die, and the
# last chain, which starts with the pclk flops, ends near the south edge.
set strip [expr {[microns [[$block getCoreArea] dy]] / (4 * $scan_chain_count)}]
set ordered [serpentine $clk_flops $strip]
set pclk_ordered [serpentine $pclk_flops $strip]
if {[info exists spare_groups]} {
    set ordered [place_spares $ordered]
    set pclk_ordered [place_spares $pclk_ordered]
}
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $apb_chain} {
        set count [expr {$count - [llength $pclk_flops]}]
    }
    set members [lrange $ordered $start [expr {$start + $count - 1}]]
    if {$chain == $apb_chain} {
        set members [concat $pclk_ordered $members]
    }
    lappend chains $members
    incr start $count
}

# Move a synchronizer's first stage off the end of each chain
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set domain [expr {$chain == $apb_chain && [llength $members] == [llength $pclk_flops] ? "pclk" : "clk"}]
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
    if {$index != $last} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
        lset chains $chain $members
        puts "Scan: chain $chain ends on [[lindex $members end] getName] in place of a first stage"
    }
}

proc output_net {flop} {
    set term [$flop findITerm Q]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
        $term connect $net
    }
    return $net
}

proc place_beside {inst reference} {
    lassign [$reference getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_flop ""
    foreach flop $members {
        # Put a lockup latch where chain 7 passes from pclk to clk
        # The latch opens while pclk is low, so the clk flop that follows gets half
        # a shift period of hold against the pclk flop that launches.
        if {$previous_flop ne "" && $previous_flop in $pclk_flops && $flop ni $pclk_flops} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
            set reset [odb::dbNet_create $block "scan_lockup_reset_$chain"]
            [$tie findITerm L_HI] connect $reset
            [$latch findITerm RESET_B] connect $reset
            set previous [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $previous
            place_beside $latch $previous_flop
            place_beside $tie $previous_flop
            puts $report "$chain lockup [$latch getName]"
        }
        set shift_in [$flop findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [output_net $flop]
        set previous_flop $flop
        puts $report "$chain flop [string map {\\ {}} [$flop getName]]"
    }

    # Drive scan_out from the last flop through a buffer
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach term [$out_net getITerms] {
        set inst [$term getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_beside $buffer $previous_flop
    puts "Scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $report

# Check the balance of the chains
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > $scan_balance * $longest} {
    utl::error FLW 32 "chains of $shortest to $longest flops differ by over [expr {100 * $scan_balance}]%"
}
puts "Scan: $scan_chain_count chains of $shortest to $longest flops"

global_connect
save_stage 6_scan_stitch
