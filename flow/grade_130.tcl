# Layout settings of the 130 MHz grade

# Constraints
# The grade's functional constraints set the core period and read the block's own.
if {![info exists ::env(LAYOUT_SDC)]} { set flow_sdc constraints/hdma_130_func.sdc }

# Outline and pins
# The grade takes the base's place in the chip: its die and every pin come
# from the base's abstract.
set outline_reference views/base/hdma.lef

# Clock tree
# The SRAM read sets the grade's period, so the SRAM clock pins lead the
# register mean by more than the base's 0.3 ns, as far as the skew limit over
# every clk sink allows. The target moves later where the latest register
# would stand more than 0.42 ns after the SRAM pins: on extracted wires the
# short branches came out 0.05 ns early and the latest register 0.05 ns late
# against the tree's estimate, which broke the 0.6 ns limit at a margin of
# 0.1 ns (run r11).
set sram_clock_lead 0.4
set clock_skew_margin 0.18
set sram_branch_last_cells {sg13g2_buf_2 sg13g2_buf_8}
# A tighter spread of the registers leaves the SRAM pins more room to lead.
set clock_route_skew 0.2

# Leaves kept for later changes
# Each region's registers on a plain clock get leaves of their own, named
# after the region, of 5 sinks at most, so each leaf can take 3 more flops.
set reserved_leaves {
    lane0 {u_lane0.u_intake.port_valid* u_lane0.u_bank*.read_pending*}
    lane1 {u_lane1.u_intake.port_valid* u_lane1.u_bank*.read_pending*}
    lane2 {u_lane2.u_intake.port_valid* u_lane2.u_bank*.read_pending*}
    lane3 {u_lane3.u_intake.port_valid* u_lane3.u_bank*.read_pending*}
    scheduler {u_scheduler.credit_port* u_scheduler.credit_count* u_scheduler.in_packet* u_scheduler.packet_count*}
    core_registers {u_core_regs.cfg_*}
    apb_registers {u_apb_regs.mode* u_apb_regs.cfg_*}
}
set config_leaf_registers [concat {*}[dict values $reserved_leaves]]

# Repair setup at placement
# The coder paths of one lane run over long select wires whose weak drivers
# cost over 1 ns, and repair after the tree left them (run r11), so the grade
# repairs setup once on placement estimates, ahead of the tree.
set place_setup_repair 1

# Floorplan
# One lane's block slots spread over the logic strip under its SRAMs, up to
# 1,300 um west of the coder that selects from them (run r11). The strip's
# western part is held to a low density below a row along the SRAM pins,
# which the read registers and accumulators keep.
set strip_width 950.0
set strip_pin_depth 40.0
set strip_max_density 25
