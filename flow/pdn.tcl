# Power grid

source flow/common.tcl
open_stage 3_pins

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails and TopMetal1 straps, pins on TopMetal1
# Metal5 runs parallel to the rails and cannot take them, so the rails join the
# TopMetal1 straps through stacked vias and Metal5 straps serve the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -pitch $strap_pitch_vertical -offset $strap_offset_vertical -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_vertical]

# SRAM grid: Metal5 straps across the Metal4 supply pins
# VDD! covers only the lowest 47 um of the macro, so the pitch is kept short.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer_vertical]

pdngen

check_supplies floorplan
save_stage 4_pdn
