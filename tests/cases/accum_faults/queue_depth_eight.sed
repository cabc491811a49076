# The queue holds 8 entries, as before the hot vertex kept its run.
s/^  parameter int DEPTH = 11$/  parameter int DEPTH = 8/
# dmm_accum_paths_tb: update_ready 0, expected 1
# dmm_accum_tb: update_ready 0, expected 1
