# Port drive, load and derates for every mode

# Drive every input from the outside buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 10 fF
set_load 0.010 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
