# Every clock gate but the SRAM ports' bypassed, as if synthesis had gated nothing
# expect: flops behind clock gates

foreach inst [$block getInsts] {
    if {[string match *u_bank* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set free_net [[$inst findITerm CLK] getNet]
    if {$gated_net eq "NULL" || $free_net eq "NULL"} continue
    foreach term [$gated_net getITerms] {
        if {[$term isInputSignal]} {
            $term disconnect
            $term connect $free_net
        }
    }
}
