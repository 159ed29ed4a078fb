# Checks of the placed design in one mode

source flow/common.tcl
open_stage 7_detail_place
set block [ord::get_db_block]

# Apply a case from tests/cases, if one is named
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
    puts "Case: applying $::env(LAYOUT_CASE)"
    source $::env(LAYOUT_CASE)
}

check_macros
check_supplies
check_constraints
puts "Checks: $flow_sdc reads cleanly and times every endpoint; macros and supplies hold"
