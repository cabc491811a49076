# A dirty hot vertex is dropped when the hot path takes another vertex, so its
# updates since the last give-back never reach the memory.
s/^  assign give_back = hot_valid & ~hot_clean & (acquire | (~main_offered & ~hot_waiting));$/  assign give_back = hot_valid \& ~hot_clean \& ~main_offered \& ~hot_waiting;/
# dmm_accum_paths_tb: bank 0 writes nothing, expected vertex 78
# dmm_accum_tb: bank 0 writes nothing, expected vertex 78
