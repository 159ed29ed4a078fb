# Lane 1 bank 0 SRAM mirrored so that its pins face north
# expect: macros

foreach inst [$block getInsts] {
    if {[regexp {u_lane1\W+u_bank0\W+u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
