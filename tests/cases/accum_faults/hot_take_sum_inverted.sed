# The first add of a vertex taken by the hot path reads the main path's other
# sum register.
s/^    hot_take_sum <= match_fresh | ~valid_operand;$/    hot_take_sum <= ~(match_fresh | ~valid_operand);/
# dmm_accum_paths_tb: bank 3 writes vertex 23 word 04532d159fcd31ac078f2c4, expected 0652f83bdf9a5d69130da98
# dmm_accum_tb: bank 3 writes vertex 23 word 04532d159fcd31ac078f2c4, expected 0652f83bdf9a5d69130da98
