# Release 1.1: both triangle intake faults at once, the review's hazard as it
# stands.
s/^\(    unit_enable_tri_intake <= .*\) | tri_taken$/\1/
s/^  assign beat_offered = beat_valid & unit_enable;$/  assign beat_offered = beat_valid;/
