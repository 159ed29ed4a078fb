# Standby gate enable without the configuration transfer term
# file: hdma.sv
# fail: mode_write reset_apb
# expect: configuration transfer: gate never opened
s/ | cfg_due | / | /
