# One cell's VDD pin left without a net
# expect: FLW-0004

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        [$inst findITerm VDD] disconnect
        break
    }
}
