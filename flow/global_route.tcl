# Global routing and antenna repair

source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage_corners 8_cts

set_route_layers
set_extraction_rules_file $extraction_rules
set_dont_use $hold_dont_use
set block [ord::get_db_block]

# Route on the gcell grid
global_route -congestion_iterations 100 -congestion_report_file $build/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree $build/9_global_route_clock.rpt
report_stage_timing 9_global_route_before_repair

# Repair timing against the routes
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_global_route_congestion_repaired.rpt

# Buffer SRAM inputs whose slew still misses the limit
# Repair cannot place a buffer in the halo, so one goes just below it, under the pin.
estimate_parasitics -global_routing
global_route -start_incremental
with_output_to_variable violators { report_check_types -max_slew -violators }
set index 0
foreach {line pin} [regexp -all -inline -line {^(\S+u_macro/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-} $violators] {
    set term [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
    set sram_bottom [microns [[[$term getInst] getBBox] yMin]]
    set pin_x [microns [[$term getBBox] xMin]]
    insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $pin]] \
        -location [list $pin_x [expr {$sram_bottom - $macro_halo_y - $row_height}]] \
        -buffer_name sram_input_buffer_$index -net_name sram_input_$index
    puts "Repair: buffered $pin below its SRAM"
    incr index
}
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies

# Report timing at both corners
estimate_parasitics -global_routing
report_clock_tree $build/9_global_route_clock_repaired.rpt
report_stage_timing 9_global_route
save_stage 9_global_route
