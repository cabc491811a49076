# Queued entries stay marked against the hot word after the hot vertex is
# given up, so the hot path takes updates of a vertex that it no longer holds.
s/^    assign hot\[i\] = hot_valid & (word\[i\] == hot_word);$/    assign hot[i] = word[i] == hot_word;/
# dmm_accum_paths_tb: bank 0 read enable 0, expected 1 with 1 queued
# dmm_accum_tb: bank 0 read enable 0, expected 1 with 1 queued
