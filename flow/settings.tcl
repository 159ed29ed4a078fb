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
set fast_libs [list \
    $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set typ_libs [list \
    $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set site CoreSite
set row_height 3.78
set site_width 0.48

# Constraints read by every stage, functional unless a mode is named
set flow_sdc constraints/hdma_func.sdc
if {[info exists ::env(LAYOUT_SDC)]} { set flow_sdc $::env(LAYOUT_SDC) }

# Floorplan
# The clock tree, hold buffers and repair grow the scan-mapped cell area by 9.4%
# (run r04: 1,009,855 um2 of final cells from 923,130 um2). The die, which is the
# outline the chip sees, is the 1.5:1 rectangle. The final layout must use the
# target within the tolerance, which covers a growth of 1.05 to 1.13.
set target_utilization 0.54
set utilization_tolerance 0.01
set aspect_ratio 1.5
set cell_area_growth 1.094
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

# Chip supply assumed at sign-off
# The chip feeds the block from horizontal TopMetal2 straps, 10 um wide, with
# VDD and VSS alternating 75 um apart, so each rail every 150 um.
set chip_strap_pitch 150.0
set chip_strap_width 10.0
set chip_vdd_offset 40.0
set chip_vss_offset 115.0

# Global placement
set place_density 0.60
set place_seed 1
set east_port_pins {link_data* link_valid link_sop link_eop link_credit}
set east_port_registers {u_scheduler.link_* u_scheduler.credit_port*}
set east_region_width 60.0
set east_region_margin 20.0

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

# Clock tree
# The trunk runs down under the clk pin, one trunk buffer and one tap a lane band.
set clock_trunk_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_16
set clock_branch_cell sg13g2_buf_4
# Bank gates stand just east of the taps, at the root of their SRAM branches.
set bank_gate_offset 20.0
set bank_enable_cell sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_size 8
set clock_max_skew 0.4
set clock_route_skew 0.25
set clock_skew_limit 0.6
set clock_insertion_limit 2.7
# Register-level gates then drive their few flops without a leaf buffer of their own.
set clock_max_slew 0.22
set sram_clock_lead 0.3
set sram_branch_stages_max 16
set clock_branch_pitch 130.0
# SRAM branches and the pclk delay are tuned in buffer stages of about 0.1 ns.
set clock_stage_delay 0.1
set clock_tuning_rounds 8
set pclk_delay_cell sg13g2_buf_4
set pclk_delay_pitch 10.0

# Leaves that the late change extends
# Configuration registers of both clocks and the scheduler's start logic sit on
# leaves of 5 sinks at most, so that 3 more flops keep the fanout limit of 8.
set config_leaf_size 5
set config_leaf_cell sg13g2_buf_4
set config_leaf_registers {
    u_apb_regs.mode* u_apb_regs.cfg_*
    u_core_regs.cfg_*
    u_scheduler.credit_count* u_scheduler.in_packet* u_scheduler.packet_count*
}

# Repair after the tree
# Hold repair gets the delay cells, and 0.1 ns of margin for the SRAM inputs.
set hold_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_sdf* sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll*}
set hold_margin 0.1
# Estimates before routing read wires at their nominal capacitance, and sign-off
# reads the slow corner at 1.12 times it: on r04's worst path, a gate enable
# driven over 1 mm, the flow read +0.76 ns where sign-off read +0.477 ns.
set setup_margin 0.3

# Wire estimates
# From the tree on, estimates follow the extraction rules: the layer values
# alone read long upper-layer wires at half their extracted capacitance.
set extraction_rules $kit_platform/rcx_patterns.rules

# Extracted wires by corner
# Sign-off times the slow corner at the maximum RC of the rules, 1.12 times the
# extracted capacitance, and the fast corner at the minimum, 0.88 times, with
# the via resistances of the technology LEF. The routed stages read theirs so,
# and the hand-off views give each corner's SPEF at its own capacitance.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Constraints after the tree

# Global routing
# Capacity kept back by layer, light because the 30 um channel between the
# banks of a lane carries every upright wire that crosses an SRAM row.
set route_adjustments {Metal2 0.2 Metal3 0.25 Metal4 0.05 Metal5 0.1}
# Repair keeps some of each slew and load limit in hand for the extracted wires.
set route_slew_margin 10
set route_cap_margin 15
set sram_input_buffer sg13g2_buf_4
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Detailed routing
set route_threads 8
set route_time_limit 5400

# Fill
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b).
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Final layout
# TopMetal2 belongs to the chip and stays empty in the block's GDS.
set cell_gds $kit_platform/gds/sg13g2_stdcell.gds
set sram_gds $kit_sram/gds/$sram_cell.gds
set layout_tech $kit_platform/sg13g2.lyt
set forbidden_gds_layers {134}

# Grade
# A faster grade of the block reads its own settings after these, from the
# file that FLOW_GRADE names.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source flow/grade_$::env(FLOW_GRADE).tcl
}

# Revision
# A revision laid out afresh reads its own settings last, from the file that
# FLOW_REVISION names.
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) ne ""} {
    source flow/revision_$::env(FLOW_REVISION).tcl
}
