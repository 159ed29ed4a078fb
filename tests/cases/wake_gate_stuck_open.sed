# Standby gate enable held high, so the block never rests
# file: hdma.sv
# fail: event0 status_read
# expect: gate not closed within
s/assign standby_enable = /assign standby_enable = 1'b1 | /
