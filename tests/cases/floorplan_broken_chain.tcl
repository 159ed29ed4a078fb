# One scan flop cut out of its chain
# expect: chains

set names {}
foreach inst [$block getInsts] {
    set shift_in [$inst findITerm SCD]
    if {$shift_in ne "NULL" && [$shift_in getNet] ne "NULL"} { lappend names [$inst getName] }
}
set victim [$block findInst [lindex [lsort $names] [expr {[llength $names] / 2}]]]
[$victim findITerm SCD] disconnect
