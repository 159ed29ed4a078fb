# One scan flop fed through a single inverter
# expect: chains

set names {}
foreach inst [$block getInsts] {
    set shift_in [$inst findITerm SCD]
    if {$shift_in ne "NULL" && [$shift_in getNet] ne "NULL"} { lappend names [$inst getName] }
}
set victim [$block findInst [lindex [lsort $names] [expr {[llength $names] / 3}]]]
set shift_in [$victim findITerm SCD]
set source [$shift_in getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_scan_inverter]
set inverted [odb::dbNet_create $block case_scan_inverted]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$shift_in disconnect
$shift_in connect $inverted
