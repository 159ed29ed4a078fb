# Layout settings of the 130 MHz grade

# Constraints
# The grade's functional constraints set the core period and read the block's own.
if {![info exists ::env(LAYOUT_SDC)]} { set flow_sdc constraints/hdma_130_func.sdc }

# Outline and pins
# The grade takes the base's place in the chip: its die and every pin come
# from the base's abstract.
set outline_reference views/base/hdma.lef
