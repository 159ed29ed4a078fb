# Scan flop replacement

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# The cell's own swap refuses masters with more pins, so each flop is rebuilt under
# its name with the same nets and its shift enable on scan_en.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] "${name}__scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "Scan: $swapped flops replaced"

# Put every clock gate's test enable on scan_en
# Gates that synthesis added have it tied low; shifting needs all gates open.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "Scan: $gates clock gates moved to scan_en"

# Remove tie cells left without loads
set ties 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL"} { set net [$term getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr ties
    }
}
puts "Scan: $ties unused tie cells removed"

save_stage 2_scan_replace
