# Layout settings of the standby revision

# Outline and pins
# The standby revision takes the base's place in the chip: its die and every
# pin come from the base's abstract.
set outline_reference views/base/hdma.lef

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

# Event port registers
# The event and frame-sync port registers run on the always-on branch, so they
# are held in a strip along the north edge under their pins, where the branch
# leaves the clk pin. The placer would otherwise leave them in the lanes' logic,
# up to 1 mm from the pin.
set north_port_pins {ev_valid* ev_zone* ev_bin* frame_sync}
set north_port_registers {u_lane*.u_intake.port_* u_frame_ctrl.port_sync*}
set north_region_depth 60.0
set north_region_margin 20.0

# Root gate
# The gate stands under the clk pin, takes the port itself and drives the
# trunk. The register-level gates, unit gates and bank gates all hang below it.
set root_gate_pattern u_standby_gate*u_cell

# Always-on branch
# The sinks that stay on clk ahead of the gate form groups by the registers
# below them. A shared stem of delay cells leaves the root beside the gate,
# the port group hangs on it near the pin through a trim chain of its own, and
# one run of repeaters carries the rest to the core registers in the south,
# with the credit port register tapped off the run on its way. A sink whose
# registers match no group joins the nearest one.
set always_on_groups {
    ports {u_lane*.u_intake.port_* u_frame_ctrl.port_sync*}
    credit {u_scheduler.credit_port*}
    core {u_core_regs.* u_core_reset.* spare_core_registers_*}
}
# The port registers count their budgets from the register mean and the SRAM
# lead leaves no room late, so they aim 0.15 ns early, the middle of the
# specification's 0.3 ns window. The core registers aim 0.1 ns early, since
# the latest gated registers already stand near the insertion limit.
set always_on_targets {ports -0.15 credit -0.15 core -0.1}
set always_on_run_group core
set always_on_tap_groups {credit}
# The stem and the trims take a delay cell of about 0.3 ns at the slow corner
# for their coarse steps and a small buffer of about 0.12 ns for the rest, so
# the branch costs few toggling cells. The kit's slowest delay cell, about
# 0.65 ns, is too coarse: a stem of about 0.6 ns then swung between one such
# cell and five buffers from round to round, and was left as buffers alone.
set always_on_coarse_cell sg13g2_dlygate4sd1_1
set always_on_coarse_delay 0.3
set always_on_fine_cell sg13g2_buf_2
set always_on_fine_delay 0.12
set always_on_chain_pitch 8.0
set always_on_run_cell sg13g2_buf_4
set always_on_run_pitch 250.0
set always_on_root_cell sg13g2_buf_4
set always_on_leaf_cell sg13g2_buf_4
set always_on_tolerance 0.06

# Spare cells
# A later fix on the block is made in metal alone, so about 1% of the cells
# (302 of some 30,000) are spares: a group of 36 gates in each region with a
# reserved leaf and one beside the root gate for a later wake term, placed at
# the centre of the region's cells after global placement. The inputs of each
# spare are tied low through one tie cell of its own, and no output is used.
set spare_mix {
    sg13g2_inv_2 6 sg13g2_buf_2 6 sg13g2_nand2_2 4 sg13g2_nor2_2 4
    sg13g2_and2_2 4 sg13g2_or2_2 4 sg13g2_xor2_1 4 sg13g2_mux2_2 4
}
# Each region also gets two spare scan flops, with D tied low and the reset
# tied off, on a leaf of their own outside the reserved leaf, so that a leaf of
# 5 plus 2 spares never passes the tree's limit. In the lanes and the scheduler
# they hang behind the root gate; in the core registers on the always-on
# branch, since the change that region has needed is a synchronizer flop; in
# the APB registers on pclk. Scan stitching puts each one into a chain right
# after the nearest flop of its own region, within the chains' 1% balance.
# Fields: the region's cells, the spare flops' clock (gated, always_on, pclk
# or none), and the flops' count.
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_groups {
    lane0 {u_lane0.* gated 2}
    lane1 {u_lane1.* gated 2}
    lane2 {u_lane2.* gated 2}
    lane3 {u_lane3.* gated 2}
    scheduler {u_scheduler.* gated 2}
    core_registers {u_core_regs.* always_on 2}
    apb_registers {u_apb_regs.* pclk 2}
    root {u_standby_gate* none 0}
}
set spare_group_width 40.0
set spare_leaves {
    spare_lane0 {spare_lane0_flop_*}
    spare_lane1 {spare_lane1_flop_*}
    spare_lane2 {spare_lane2_flop_*}
    spare_lane3 {spare_lane3_flop_*}
    spare_scheduler {spare_scheduler_flop_*}
    spare_core_registers {spare_core_registers_flop_*}
    spare_apb_registers {spare_apb_registers_flop_*}
}

# Clock tree
# The SRAM branches are trimmed by the size of their last buffer, as in the
# 130 MHz grade, because a whole stage of the long branches moved their SRAM
# pins by 0.15 ns. With the gate in, the gated registers spread over 0.49 ns,
# the SRAM pins landed up to 0.07 ns early of their target and the latest
# register 0.06 ns later once the branches hung on the trunk, which left the
# skew over every clk sink at 0.59 ns. The SRAM target therefore moves later
# where the latest register would stand more than 0.4 ns behind it. The read
# has 0.9 ns at ideal clocks before the lead adds to it, so a lead down to
# 0.2 ns still leaves it over 1 ns.
set sram_branch_last_cells {sg13g2_buf_2 sg13g2_buf_8}

# The APB registers trade only with the core registers, which stand on the
# always-on branch ahead of the gated mean. In scan shift the two clocks come
# from one source, and a pclk tree delayed to the gated mean left the
# acknowledges into the APB side 25 ps short of hold at the fast corner
# (run r15), so pclk aims at the core registers' mean.
set pclk_partner_registers {u_core_regs.*}
set clock_skew_margin 0.2

# Repair setup at placement
# The root gate adds about 0.3 ns to every gated register, which leaves the
# latest ones within 0.1 ns of the insertion limit. Repair after the tree
# delays the clock of the coder's group registers to close their paths, which
# came out of placement with 0.2 ns of slack, and that pushed them 0.09 ns
# past the limit. Setup is repaired once on placement estimates instead, as
# in the grade, so that repair after the tree has no need to move the clock.
set place_setup_repair 1

# Floorplan
# The coder of a lane selects from block slots spread over the logic strip
# under its SRAMs, and with the gate's delay in, the select wires left one
# lane's coder paths 0.7 ns short after the tree. The strip's western part is
# held to a low density, as in the grade, so that the slots stay near their coder.
set strip_width 950.0
set strip_pin_depth 40.0
set strip_max_density 25

# A register-level gate of five flops drove them over 170 um of wire with no
# buffer below it, and the clock slew reached 168 ps at the typical corner
# against 150 ps (run r16), so a small gate whose farthest sink lies over
# 100 um away drives its sinks through a buffer among them.
set gate_buffer_span 100.0
