# Repair and detailed placement

source flow/common.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use
estimate_parasitics -placement

# Buffer every port
# Ports under case analysis are skipped by the port buffering, so scan_en and
# test_mode get theirs by hand before their fanout is repaired.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, load and fanout, the scan enable tree included
# The enable nets now start at a buffer, so repair takes them like any other net.
repair_design

# Repair setup where the settings ask for it
if {[info exists place_setup_repair] && $place_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin
}

# Legalize
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Check macros, supplies and constraints once more
check_macros
check_supplies
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/7_detail_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_detail_place_limits.rpt
report_design_area

write_verilog $build/7_detail_place.v
save_stage 7_detail_place
