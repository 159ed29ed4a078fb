# Synthesis of hdma

set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
file mkdir $out

# Read the slow corner, macros last
# The cells' views are the platform's, as in layout and sign-off.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit_sram/lef/$sram.lef

# Bar cells that later steps own
# Scan flops come in after the floorplan, delay cells with hold repair. The plain
# clock gate is barred so that every inferred gate has a test enable.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 4

# Keep registers as written
# Registers that are constant or equal from reset stay, so that the RTL check
# pairs every register of the RTL with a flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Add register-level clock gates below the instantiated ones
set_clock_gating -cells sg13g2_slgcp_1

# Keep units apart for the size report only
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -all
}

# Read the design
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
}
read_rtl -top hdma {*}$parameters {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize, keeping stages and hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints

# Write netlist and reports
write_netlist $out/hdma.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
