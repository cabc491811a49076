# The hot vertex is given up while triangles still wait in the slot buffer.
s/^  assign release_hot = hot_valid & hot_clean & drain & ~main_offered & ~hot_waiting;$/  assign release_hot = hot_valid \& hot_clean \& ~main_offered \& ~hot_waiting;/
# dmm_accum_paths_tb: bank 0 read enable 1, expected 0 with 1 queued
# dmm_accum_tb: bank 0 read enable 1, expected 0 with 1 queued
