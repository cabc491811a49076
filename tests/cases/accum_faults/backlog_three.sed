# The hot path may take a vertex from three queued entries instead of four.
s/^  assign backlog = count >= COUNT_BITS'(4);$/  assign backlog = count >= COUNT_BITS'(3);/
# dmm_accum_paths_tb: bank 2 reads word 12, expected vertex 37
# dmm_accum_tb: bank 2 reads word 12, expected vertex 37
