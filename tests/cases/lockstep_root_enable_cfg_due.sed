# Root gate enable of the standby revision without the configuration transfer term
# expect: the lockstep compare fails in the credits, mode and reset_apb tests
s/assign standby_enable = ~reset_n | cfg_due | frame_active | scheduler_active | (|lane_active);/assign standby_enable = ~reset_n | frame_active | scheduler_active | (|lane_active);/
