# Floorplan and scan check

source flow/settings.tcl

# Read the placed design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "Check: read $::env(CHECK_DEF)"

# Apply a case from tests/cases, if one is named
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "Check: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set failures 0
proc verdict {check faults detail} {
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "  $fault" }
        if {[llength $faults] > 20} { puts "  ... [expr {[llength $faults] - 20}] more" }
        puts "FAIL $check: $detail"
        incr ::failures
    } else {
        puts "PASS $check: $detail"
    }
}

proc um {dbu} { return [expr {double($dbu) / $::units}] }

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        lappend cells $inst
    }
}

# Check utilization and outline
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
# The placed design has no tree or hold buffers yet, so only the ceiling binds here.
set utilization [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set faults {}
if {$utilization > $target_utilization + $utilization_tolerance} {
    lappend faults [format "utilization %.1f%% is over %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization + $utilization_tolerance)}]]
}
if {abs($ratio - $aspect_ratio) > 0.001 * $aspect_ratio} {
    lappend faults [format "die is %.4f:1, not %.2f:1" $ratio $aspect_ratio]
}
verdict utilization $faults [format "core %.2f x %.2f um, %.1f%% used, %.1f%% allowed, die %.4f:1" \
    $core_width $core_height [expr {100 * $utilization}] [expr {100 * ($target_utilization + $utilization_tolerance)}] $ratio]

# Check SRAM orientation and lane bands
set band_height [expr {$core_height / $lane_count}]
set faults {}
set sram_right $core_left
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set bottom [um [$box yMin]]
    set top [um [$box yMax]]
    set sram_right [expr {max($sram_right, $right)}]
    if {![regexp {u_lane(\d+)\W+u_bank(\d+)\W+u_macro$} $name -> lane bank]} {
        lappend faults "$name is no lane SRAM"
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        lappend faults "$name is [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    set band_top [expr {$core_top - $lane * $band_height}]
    if {$top > $band_top + 0.01 || $top < $band_top - $row_height - 0.01} {
        lappend faults [format "%s top edge %.2f is not at the top of lane band %d (%.2f)" $name $top $lane $band_top]
    }
    set expected_left [expr {$core_left + $bank * ($right - $left + $bank_gap)}]
    if {abs($left - $expected_left) > $site_width} {
        lappend faults [format "%s left edge %.2f, expected %.2f against the west edge" $name $left $expected_left]
    }
}
if {[llength $macros] != 2 * $lane_count} {
    lappend faults "[llength $macros] SRAMs, [expr {2 * $lane_count}] expected"
}
verdict macros $faults "[llength $macros] SRAMs in R0, lane 0 north, banks against the west edge"

# Check halos and blockages
set faults {}
set halos {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halos [list [$inst getName] \
        [expr {[um [$box xMin]] - $macro_halo_x}] [expr {[um [$box yMin]] - $macro_halo_y}] \
        [expr {[um [$box xMax]] + $macro_halo_x}] [expr {[um [$box yMax]] + $macro_halo_y}]]
}
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    foreach halo $halos {
        lassign $halo name left bottom right top
        if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
            lappend faults "[$inst getName] lies in the halo of $name"
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft < $lane_count} {
    lappend faults "$soft soft blockages, one for each of the $lane_count channels expected"
}
verdict keepouts $faults "halos of $macro_halo_x x $macro_halo_y um clear of cells, $soft soft blockages"

# Check pin sides
proc edge_of {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
set faults {}
set placed 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![llength [$term getBPins]]} {
        lappend faults "$name has no pin"
        continue
    }
    incr placed
    set expected ""
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $edge }
        }
    }
    set edge [edge_of $term]
    set box [[lindex [$term getBPins] 0] getBBox]
    if {$expected eq ""} {
        lappend faults "$name has no edge in the settings"
    } elseif {$edge ne $expected} {
        lappend faults "$name is on the $edge edge, not $expected"
    } elseif {$edge eq "north" && [um [$box xMin]] < $sram_right} {
        lappend faults "$name lies over the SRAMs"
    } elseif {$edge eq "east" && ([um [$box yMin]] < $core_bottom + $band_height || [um [$box yMax]] > $core_top - $band_height)} {
        lappend faults "$name lies outside the middle bands"
    } elseif {$edge eq "south" && [um [$box xMin]] < $core_left + 0.5 * $core_width} {
        lappend faults "$name lies west of the middle of the south edge"
    }
}
set clock [$block findBTerm clk]
if {$clock ne "NULL" && [llength [$clock getBPins]]} {
    set clock_x [um [[[lindex [$clock getBPins] 0] getBBox] xMin]]
    if {$clock_x - $sram_right > 2 * $clock_pin_offset} {
        lappend faults [format "clk lies %.1f um east of the SRAMs" [expr {$clock_x - $sram_right}]]
    }
}
verdict pins $faults "$placed pins on their edges, none on the west edge"

# Check the scan chains
proc driver_of {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [list cell $term] }
    }
    return [list none {}]
}

proc clock_source {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "cell"} { return "" }
        set inst [$source getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set term [$inst findITerm CLK]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        if {[llength $inputs] != 1} { return "" }
        set term [lindex $inputs 0]
    }
    return ""
}

# Follow a net to the scan pin that it feeds, through buffers, inverters and the lockup latch
# Every buffer, inverter and latch on the way is searched, since the chain can
# share a flop's output with a functional output buffer, and timing repair
# drives some of them through pairs of inverters. A scan pin or scan output
# reached through an odd number of inverters counts as a break. A port other
# than a scan output counts only where no scan pin follows.
proc next_stage {net} {
    set queue [list [list $net 0 0]]
    set visited {}
    set output ""
    while {[llength $queue] && [llength $visited] < 256} {
        lassign [lindex $queue 0] net latches inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach term [$net getBTerms] {
            if {[$term getIoType] ne "OUTPUT"} continue
            if {[string match scan_out* [$term getName]] && !$inverted} { return [list port [$term getName] $latches] }
            if {$output eq "" && !$inverted} { set output [list port [$term getName] $latches] }
        }
        foreach term [$net getITerms] {
            set pin [[$term getMTerm] getName]
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" && !$inverted} { return [list flop $inst $latches] }
            if {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
                set following [[$inst findITerm Q] getNet]
                if {$following ne "NULL"} { lappend queue [list $following [expr {$latches + 1}] $inverted] }
            } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
                set following [[$inst findITerm X] getNet]
                if {$following ne "NULL"} { lappend queue [list $following $latches $inverted] }
            } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
                set following [[$inst findITerm Y] getNet]
                if {$following ne "NULL"} { lappend queue [list $following $latches [expr {!$inverted}]] }
            }
        }
    }
    if {$output ne ""} { return $output }
    return [list none {} 0]
}

set faults {}
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend faults "scan_in\[$chain\] is missing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set count 0
    set domains {}
    set lockups 0
    while 1 {
        lassign [next_stage $net] kind object latches
        incr lockups $latches
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $object" }
            break
        }
        if {$kind ne "flop"} {
            lappend faults "chain $chain breaks after $count flops"
            break
        }
        if {[dict exists $seen [$object getName]]} {
            lappend faults "chain $chain passes [$object getName] twice"
            break
        }
        dict set seen [$object getName] $chain
        set domain [clock_source [$object findITerm CLK]]
        if {[lindex $domains end] ne $domain} { lappend domains $domain }
        incr count
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain stops at [$object getName]"
            break
        }
    }
    lappend lengths $count
    set expected [expr {$chain == $apb_chain ? {pclk clk} : {clk}}]
    if {$domains ne $expected && !($chain == $apb_chain && $domains eq {pclk})} {
        lappend faults "chain $chain runs through clocks $domains, not $expected"
    }
    if {[llength $domains] > 1 && $lockups != [llength $domains] - 1} {
        lappend faults "chain $chain changes clock [expr {[llength $domains] - 1}] times with $lockups lockup latches"
    }
    puts "  chain $chain: $count flops, clocks $domains, $lockups lockup latches"
}
set scan_flops 0
set loose {}
foreach inst $cells {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} { lappend loose [$inst getName] }
    }
    if {[[$inst getMaster] getName] in [dict keys $scan_twins]} {
        lappend faults "[$inst getName] is no scan flop"
    }
}
if {[llength $loose]} {
    lappend faults "[llength $loose] scan flops are on no chain, such as [lindex $loose 0]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || $longest - $shortest > $scan_balance * $longest} {
    lappend faults "chains of $shortest to $longest flops differ by over [expr {100 * $scan_balance}]%"
}
verdict chains $faults "$scan_chain_count chains of $shortest to $longest flops, $scan_flops scan flops"

# Check routing and supply layers
proc level {name} { return [[[ord::get_db_tech] findLayer $name] getRoutingLevel] }
set lowest [level [lindex $signal_layer_limits 0]]
set highest [level [lindex $signal_layer_limits 1]]
set faults {}
foreach layer [list $signal_layer_bottom $signal_layer_top] {
    if {[level $layer] < $lowest || [level $layer] > $highest} {
        lappend faults "signal layer $layer lies outside $signal_layer_limits"
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} { lappend faults "[$term getName] has a pin on $layer" }
            } elseif {[level $layer] < $lowest || [level $layer] > $highest} {
                lappend faults "[$term getName] has a pin on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $supply_pin_layer]} {
                lappend faults "[$net getName] has a supply wire on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $highest} {
                lappend faults "[$net getName] is routed on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict layers $faults "signals on $signal_layer_bottom to $signal_layer_top, supply pins on $supply_pin_layer, nothing above it"

if {$failures} {
    puts "Check: $failures checks failed"
    exit 1
}
puts "Check: all checks passed"
