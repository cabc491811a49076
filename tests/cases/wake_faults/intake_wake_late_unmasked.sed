# Release 1.1: both intake faults at once, the review's hazard as it stands:
# the enable register rises one edge after the capture and the beat is handed
# over at that edge to a unit whose clock is still stopped.
s/^    unit_enable_intake <= unit_reset | flush_request | vtx_taken | intake_busy;$/    unit_enable_intake <= unit_reset | flush_request | intake_busy;/
s/^  assign beat_offered = beat_valid & unit_enable;$/  assign beat_offered = beat_valid;/
