# The frame controller's drain start delay term stuck at 1, as the mutant check's draw makes it
# file: hdma_frame_ctrl.sv
# fail: event0 status_read
# expect: gate not closed within
s/(|start_delay) | drain_start/1'b1 | drain_start/
