# Fast shift model timed in a wrapper that leaves the block's derate off its delays
# view: hdma_shift_fast.lib
# wrapper: uncorrected
# expect: scan_out[0] hold 0.05
