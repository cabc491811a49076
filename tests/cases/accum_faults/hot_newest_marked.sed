# The hot path takes the newest marked entry instead of the oldest, so the hot
# vertex adds out of triangle order and its slots are released out of order.
s/^      if (valid\[i\] && hot\[i\]) begin$/      if (valid[i] \&\& hot[i] \&\& hot_first == '0) begin/
# dmm_accum_paths_tb: bank 0 writes vertex 75 word 1260b7175b46b105158f744, expected 1260b6d4f6479b159584fbf
# dmm_accum_tb: bank 0 writes vertex 75 word 1260b7175b46b105158f744, expected 1260b6d4f6479b159584fbf
