# A cell moved under the halo below an SRAM
# expect: keepouts

foreach inst [$block getInsts] {
    if {[regexp {u_lane2\W+u_bank0\W+u_macro$} [$inst getName]]} { set sram $inst }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        set cell $inst
        break
    }
}
set box [$sram getBBox]
$cell setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 7560}]
