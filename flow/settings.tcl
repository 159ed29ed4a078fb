# Layout settings by stage

# Kit
# Cells and technology come from the platform, whose views sign-off reads too;
# the two-port SRAM only from the kit.
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set sram_lef $kit_sram/lef/$sram_cell.lef
set slow_libs [list \
    $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Constraints read by every stage, functional unless a mode is named
set flow_sdc constraints/hdma_func.sdc
if {[info exists ::env(LAYOUT_SDC)]} { set flow_sdc $::env(LAYOUT_SDC) }

# Floorplan
# Clock tree, hold buffers and repair add about 18% to the scan-mapped cell area.
set target_utilization 0.54
set aspect_ratio 1.5
set cell_area_growth 1.18
set core_margin_x 10.08
set core_margin_y 11.34
set lane_count 4
set macro_halo_x 10.0
set macro_halo_y 15.0
set bank_gap 30.24
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Room for the late change
# A box beside the scheduler on the east edge, held at half density.
set spare_box_size 160.0
set spare_box_density 50

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 8.0
set pin_corner_clearance 30.0
set clock_pin_offset 20.0
set pin_edges {
    north {clk ev_valid* ev_zone* ev_bin* frame_sync}
    east {link_data* link_valid link_sop link_eop link_credit}
    south {pclk presetn rst_n apb_* scan_en test_mode scan_in* scan_out*}
}

# Power grid
set rail_width 0.44
set strap_layer_vertical TopMetal1
set strap_width_vertical 2.2
set strap_pitch_vertical 75.6
set strap_offset_vertical 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0
set supply_pin_layer TopMetal1
set power_nets {VDD VSS}

# Global placement
set place_density 0.60
set place_seed 1

# Repair
# New cells are never flops or latches, and hold cells wait for the clock tree.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_sdf* sg13g2_dfrbp* sg13g2_dl*}

# Scan
set scan_chain_count 8
set scan_balance 0.01
set lockup_cell sg13g2_dllrq_1
set apb_chain 7

# Routing
# Metal1 carries the rails and the cells' own pins, so signals start on Metal2.
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set signal_layer_limits {Metal1 Metal5}
