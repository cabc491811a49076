# Entries are marked when their word meets the hot word but for its lowest
# bit, so the hot path adds a neighbouring vertex's updates into the hot sum.
s/^    assign hot\[i\] = hot_valid & (word\[i\] == hot_word);$/    assign hot[i] = hot_valid \& (word[i][4:1] == hot_word[4:1]);/
# dmm_accum_paths_tb: bank 3 reads word 2, expected vertex 116
# dmm_accum_tb: bank 3 reads word 2, expected vertex 116
