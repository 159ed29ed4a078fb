# Standby gate enable without the lanes' activity term
# file: hdma.sv
# fail: event0 event3
# expect: expected open from
s/ | (|lane_active);$/;/
