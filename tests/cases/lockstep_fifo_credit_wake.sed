# Stream FIFO clock enable without the credit term
# expect: the lockstep compare fails on a FIFO credit count
s/assign clock_enable = push_first | xfer_credit | send | xfer_valid;/assign clock_enable = push_first | send | xfer_valid;/
