# An entry taken in the cycle of a take is marked against the old hot vertex
# instead of the new one.
s/^  assign next_hot_word = acquire ? main_word : hot_word;$/  assign next_hot_word = hot_word;/
# dmm_accum_paths_tb: bank 0 writes vertex 90 word 075e1c4e396ac6c3d55a171, expected 065e1c47a06ac67a955a00a
# dmm_accum_tb: bank 0 writes vertex 90 word 075e1c4e396ac6c3d55a171, expected 065e1c47a06ac67a955a00a
