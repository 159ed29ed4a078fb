# Standby gate enable without the frame controller's activity term
# file: hdma.sv
# fail: frame_sync overrun
# expect: power on: STATUS reads 00000000, expected 00000004
s/ | frame_active | / | /
