# Standby gate enable without the scheduler's activity term
# file: hdma.sv
# fail: credit_count credit_error
# expect: expected open from
s/ | scheduler_active | / | /
