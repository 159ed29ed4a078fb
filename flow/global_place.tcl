# Global placement

source flow/common.tcl
open_stage 4_pdn

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use
set block [ord::get_db_block]

# Hold the link port registers against the east edge, beside their pins
# The placer would leave them among the prefetch buffers, a quarter of a
# millimetre inside, which lengthens every output wire of the link.
set pin_bottom inf
set pin_top -inf
foreach pattern $east_port_pins {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set pin_bottom [expr {min($pin_bottom, [microns [$box yMin]])}]
        set pin_top [expr {max($pin_top, [microns [$box yMax]])}]
    }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block east_port_registers]
odb::dbBox_create $region [expr {[$core xMax] - [dbu $east_region_width]}] [dbu [expr {$pin_bottom - $east_region_margin}]] \
    [$core xMax] [dbu [expr {$pin_top + $east_region_margin}]]
set group [odb::dbGroup_create $region east_port_registers]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $east_port_registers {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {$members == 0} {
    utl::error FLW 22 "no register matches east_port_registers"
}
puts [format "Placement: %d link port registers held within %.0f um of the east edge, y %.0f to %.0f" \
    $members $east_region_width [expr {$pin_bottom - $east_region_margin}] [expr {$pin_top + $east_region_margin}]]

# Hold the event port registers under their pins on the north edge
# A revision whose port registers run on a clock of their own names them, and
# its root gate stands fixed under the clk pin, below their strip.
if {[info exists north_port_registers]} {
    source flow/place_standby.tcl
}

# Spread the cells for timing and wire length
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Give each tied pin a tie cell of its own
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Add the spare cells where the settings ask for them
if {[info exists spare_groups]} {
    source flow/spares.tcl
}

save_stage 5_global_place
