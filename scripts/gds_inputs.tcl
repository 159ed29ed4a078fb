# Inputs of the GDS merge

source flow/settings.tcl
puts "layout_tech='$layout_tech'"
puts "lef_args='--lef $tech_lef --lef $cell_lef --lef $sram_lef'"
puts "gds_args='--gds $cell_gds --gds $sram_gds'"
puts "forbid_args='[join [lmap layer $forbidden_gds_layers { string cat "--forbid " $layer }]]'"
