# Slow model timed in a wrapper that leaves the block's derate off its delays
# Its clock-to-output arcs hold no derate, so link_valid leaves about 5% early.
# view: hdma_slow.lib
# wrapper: uncorrected
# expect: link_valid setup 0.1
