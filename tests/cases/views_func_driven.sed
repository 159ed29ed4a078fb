# Functional constraints that drive the inputs again
# view: hdma_func.sdc
# expect: constraints
$a set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
