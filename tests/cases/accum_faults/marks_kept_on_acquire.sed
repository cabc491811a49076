# A take marks the new vertex's entries but leaves the old vertex's marked, so
# the hot path adds them into the new vertex's sum.
s/^    assign entry_hot\[i\] = acquire ? (word\[i\] == main_word) : (hot\[i\] & hot_keep);$/    assign entry_hot[i] = acquire ? (hot[i] | (word[i] == main_word)) : (hot[i] \& hot_keep);/
# dmm_accum_paths_tb: bank 0 reads word 4, expected vertex 75
# dmm_accum_tb: bank 0 reads word 4, expected vertex 75
