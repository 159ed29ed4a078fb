# Filler cells

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_detail_route

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Check the routes against the fill
detailed_route -check_only -output_drc $build/11_fill_drc.rpt
if {[file size $build/11_fill_drc.rpt]} {
    utl::error FLW 56 "the router's check finds violations, listed in 11_fill_drc.rpt"
}
save_stage 11_fill
