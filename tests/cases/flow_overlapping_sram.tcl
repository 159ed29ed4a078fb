# Lane 2 bank 1 SRAM moved onto bank 0
# expect: FLW-0003

foreach inst [$block getInsts] {
    if {[regexp {u_lane2\W+u_bank0\W+u_macro$} [$inst getName]]} { set anchor [$inst getLocation] }
}
foreach inst [$block getInsts] {
    if {[regexp {u_lane2\W+u_bank1\W+u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $anchor 0] + 100000}] [lindex $anchor 1]
        $inst setPlacementStatus FIRM
    }
}
