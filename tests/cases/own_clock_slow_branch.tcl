# Buffers on the clock path of one SRAM port swapped for the weakest buffer
# The check stops earlier, at the missing tree, on a design that has none.
# expect: is over|no clock tree in

set pin [[$block findInst u_lane3.u_bank1.u_macro] findITerm A_CLK]
set swapped 0
while {[$pin getNet] ne "NULL"} {
    set driver ""
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        incr swapped
        set pin [$inst findITerm A]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        set pin [$inst findITerm CLK]
    } else {
        break
    }
}
puts "Clock: $swapped buffers on the way to u_lane3.u_bank1.u_macro/A_CLK swapped for sg13g2_buf_1"
