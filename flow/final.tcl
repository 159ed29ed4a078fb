# Final layout

source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage_corners 11_fill
set_route_layers

# Check placement, grid, antennas and routes once more
check_placement -verbose
check_macros
check_supplies
check_antennas
detailed_route -check_only -output_drc $build/12_final_drc.rpt
if {[file size $build/12_final_drc.rpt]} {
    utl::error FLW 56 "the router's check finds violations, listed in 12_final_drc.rpt"
}

# Write the database, DEF and netlist
write_verilog $build/12_final.v
save_stage 12_final

# Report clocks and timing on extracted wires at each corner's RC
# A tree over its limits takes the saved files back, so that make runs the stage again.
extract_corners
if {[catch {
    report_clock_tree $build/12_final_clock.rpt [list $clock_skew_limit $clock_insertion_limit]
    report_config_leaves $build/12_final_config_leaves.rpt
} message]} {
    file delete $build/12_final.odb $build/12_final.def $build/12_final.v
    utl::error FLW 57 $message
}
report_stage_timing 12_final
