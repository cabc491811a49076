# The hot operand stage picks between the two plans of a take with the main
# path's carry of the current cycle instead of the registered carry of the sum
# that it forwards.
s/^  assign hot_plan_now = (hot_first & hot_first_fresh & sum_carry) ? hot_plan_carry : hot_plan;$/  assign hot_plan_now = (hot_first \& hot_first_fresh \& carry_now) ? hot_plan_carry : hot_plan;/
# dmm_accum_paths_tb: bank 3 writes vertex 23 word 0652f83be09a5d69130da98, expected 0652f83bdf9a5d69130da98
# dmm_accum_tb: bank 3 writes vertex 23 word 0652f83be09a5d69130da98, expected 0652f83bdf9a5d69130da98
