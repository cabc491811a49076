# A hot vertex once given back stays clean through later hot updates, so it
# is given up without its last sum.
s/^    if (rst || hot_issue) begin$/    if (rst) begin/
# dmm_accum_paths_tb: bank 3 writes nothing, expected vertex 113
# dmm_accum_tb: bank 3 writes nothing, expected vertex 113
