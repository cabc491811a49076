# A dirty hot vertex is dropped when the hot path takes another vertex, so its
# updates since the last write-back never reach the memory.
s/^  assign give_back = hot_valid & ~hot_clean & acquire;$/  assign give_back = 1'b0;/
# Message: bank 0 writes word 8, expected vertex 54
