# Detailed routing

source flow/common.tcl
source flow/reports.tcl
set ::clock_tree_built 1
open_stage_corners 9_global_route
set_route_layers
set_thread_count $route_threads

# Route on the tracks
detailed_route -output_drc $build/10_detail_route_drc.rpt \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
check_antennas

# Save before extraction, which drops the router's patches
save_stage 10_detail_route

# Report timing on extracted wires at each corner's RC
extract_corners
report_clock_tree $build/10_detail_route_clock.rpt
report_stage_timing 10_detail_route
