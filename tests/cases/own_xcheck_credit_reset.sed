# Credit count of the scheduler left out of the core reset
# expect: unknown output samples
/credit_count <= 4'd8;/d
