# Lane 3's FIFO term of the standby enable stuck at 1, as the mutant check's draw makes it
# file: hdma_lane.sv
# fail: event0 status_read
# expect: gate not closed within
/assign active = intake_active/s/(fifo_count != 5'd0)/((LANE == 3) ? 1'b1 : (fifo_count != 5'd0))/
