# Standby gate enable without the lane's A1 valid term, kept in the lane's own pipeline gate
# file: hdma_lane.sv
# fail: event_pipeline
# expect: expected open from
s/^  assign active = intake_active | accumulator_active | compressor_busy | /  assign active = intake_active | (u_accumulator.a2_valid | u_accumulator.a3_valid) | compressor_busy | /
