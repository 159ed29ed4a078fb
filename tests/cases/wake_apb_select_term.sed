# Standby gate enable opened by the APB select port, so reads wake the core
# file: hdma.sv
# fail: status_read counter_read
# expect: expected closed from
s/assign standby_enable = /assign standby_enable = apb_sel | /
