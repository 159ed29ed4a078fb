# Pin placement

source flow/common.tcl
open_stage 2_scan_replace

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Place a row of pins along one edge, first name at start, spaced by step
proc place_row {names edge start step} {
    set position $start
    foreach name $names {
        switch $edge {
            north {
                set location [list [on_track $position 0.48] $::die_top]
                set layer $::pin_layer_vertical
            }
            south {
                set location [list [on_track $position 0.48] $::die_bottom]
                set layer $::pin_layer_vertical
            }
            east {
                set location [list $::die_right [on_track $position 0.42]]
                set layer $::pin_layer_horizontal
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Copy every signal pin of a reference abstract where the settings name one
# Each pin goes where the reference has it, on its layer, and must come out
# with the reference's shape.
proc place_reference_pins {lef} {
    set placed 0
    foreach {all name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} [read_file $lef]] {
        if {[regexp {USE (POWER|GROUND)} $body]} continue
        if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x1 y1 x2 y2]} {
            utl::error FLW 22 "$lef gives pin $name no shape"
        }
        if {$y2 == $::die_top} {
            set location [list [expr {0.5 * ($x1 + $x2)}] $::die_top]
        } elseif {$y1 == $::die_bottom} {
            set location [list [expr {0.5 * ($x1 + $x2)}] $::die_bottom]
        } elseif {$x2 == $::die_right} {
            set location [list $::die_right [expr {0.5 * ($y1 + $y2)}]]
        } else {
            utl::error FLW 23 "pin $name of $lef lies on no north, south or east edge"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        set shape [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        foreach got $shape want [list $x1 $y1 $x2 $y2] {
            if {abs($got - $want) > 1e-6} {
                utl::error FLW 24 "pin $name came out at $shape, where $lef has $x1 $y1 $x2 $y2"
            }
        }
        incr placed
    }
    puts "Pins: $placed pins placed as in $lef"
}

if {[info exists outline_reference]} {
    place_reference_pins $outline_reference
}

# Find the east edge of the SRAM columns
set sram_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_right [expr {max($sram_right, [microns [[$inst getBBox] xMax]])}]
    }
}

# Otherwise place the pins from the floorplan
if {![info exists outline_reference]} {
    # Put clk on the north edge just east of the SRAMs
    place_row clk north [expr {$sram_right + $clock_pin_offset}] 0

    # Put the event lanes on the north edge, lane by lane, then frame sync
    set x [expr {$sram_right + $clock_pin_offset + 2 * $pin_pitch}]
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set names [list "ev_valid\[$lane\]" "ev_zone\[[expr {2 * $lane}]\]" "ev_zone\[[expr {2 * $lane + 1}]\]"]
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "ev_bin\[[expr {8 * $lane + $bit}]\]"
        }
        place_row $names north $x $pin_pitch
        set x [expr {$x + ([llength $names] + 3) * $pin_pitch}]
    }
    place_row frame_sync north $x 0

    # Put the link in the middle of the east edge
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} { lappend names "link_data\[$bit\]" }
    lappend names link_valid link_sop link_eop link_credit
    set y [expr {0.5 * ($die_bottom + $die_top) - 0.5 * [llength $names] * $pin_pitch}]
    place_row $names east $y $pin_pitch

    # Put APB, resets and test ports on the south edge, from the south-east corner west
    set names {pclk presetn rst_n}
    lappend names apb_sel apb_enable apb_write
    for {set bit 0} {$bit < 8} {incr bit} { lappend names "apb_addr\[$bit\]" }
    for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_wdata\[$bit\]" }
    for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_rdata\[$bit\]" }
    lappend names apb_ready apb_slverr scan_en test_mode
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} { lappend names "scan_in\[$chain\]" "scan_out\[$chain\]" }
    place_row $names south [expr {$die_right - $pin_corner_clearance}] [expr {-$pin_pitch}]
}

# Check that every port has a pin
set loose {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![llength [$term getBPins]]} { lappend loose [$term getName] }
}
if {[llength $loose]} {
    utl::error FLW 20 "ports without a pin: $loose"
}
puts "Pins: [llength [$block getBTerms]] ports placed"

save_stage 3_pins
