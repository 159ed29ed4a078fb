# Global placement

source flow/common.tcl
open_stage 4_pdn

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set_dont_use $repair_dont_use

# Spread the cells for timing and wire length
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Give each tied pin a tie cell of its own
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

save_stage 5_global_place
