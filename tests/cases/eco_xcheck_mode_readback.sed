# MODE read-back of the second revision with its upper bits left unknown
# expect: unknown output samples
s/apb_rdata <= {27'd0, start_credits, mode};/apb_rdata <= {27'dx, start_credits, mode};/
