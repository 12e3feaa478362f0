# Only the ends that miss the hold margin are repaired. The router's default also pads ends that meet
# it, which took 420 buffers at global route that sign-off does not need.
repair_timing -hold -hold_margin $::HOLD_MARGIN -hold_missed_only
