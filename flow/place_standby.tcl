# Standby placement constraints

# Find the span of the event pins
set pin_left inf
set pin_right -inf
foreach pattern $north_port_pins {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set pin_left [expr {min($pin_left, [microns [$box xMin]])}]
        set pin_right [expr {max($pin_right, [microns [$box xMax]])}]
    }
}
if {$pin_left == inf} {
    utl::error FLW 23 "no pin matches north_port_pins"
}

# Hold the port registers in a strip under the pins
set north_region [odb::dbRegion_create $block north_port_registers]
odb::dbBox_create $north_region [dbu [expr {$pin_left - $north_region_margin}]] \
    [expr {[$core yMax] - [dbu $north_region_depth]}] [dbu [expr {$pin_right + $north_region_margin}]] [$core yMax]
set north_group [odb::dbGroup_create $north_region north_port_registers]
set members 0
foreach inst [$block getInsts] {
    foreach pattern $north_port_registers {
        if {[string match $pattern [$inst getName]]} {
            $north_group addInst $inst
            incr members
            break
        }
    }
}
if {$members == 0} {
    utl::error FLW 24 "no register matches north_port_registers"
}
puts [format "Placement: %d event port registers held within %.0f um of the north edge, x %.0f to %.0f" \
    $members $north_region_depth [expr {$pin_left - $north_region_margin}] [expr {$pin_right + $north_region_margin}]]

# Fix the root gate under the clk pin, below the strip
# The tree stage puts it at the same place, so its enable logic is placed
# against the gate's final position.
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match $root_gate_pattern [$inst getName]]} { lappend root_gates $inst }
}
if {[llength $root_gates] != 1} {
    utl::error FLW 25 "[llength $root_gates] instances match root_gate_pattern $root_gate_pattern, 1 expected"
}
set clock_pin_x [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]]
set root_gate_x [expr {[microns [$core xMin]] + round(($clock_pin_x - [microns [$core xMin]]) / $site_width) * $site_width}]
set root_gate_y [expr {[microns [$core yMax]] - ceil($north_region_depth / $row_height + 1) * $row_height}]
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [dbu $root_gate_y]} { [lindex $root_gates 0] setOrient [$row getOrient] }
}
[lindex $root_gates 0] setLocation [dbu $root_gate_x] [dbu $root_gate_y]
[lindex $root_gates 0] setPlacementStatus FIRM
puts [format "Placement: root gate %s fixed at %.2f %.2f under the clk pin" [[lindex $root_gates 0] getName] $root_gate_x $root_gate_y]
