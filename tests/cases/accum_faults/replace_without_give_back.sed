# A dirty hot vertex is dropped when the hot path takes another vertex, so its
# updates since the last give-back never reach the memory.
s/^  assign give_back = hot_valid & ~hot_clean & (acquire | (~main_offered & ~hot_issue));$/  assign give_back = hot_valid \& ~hot_clean \& ~main_offered \& ~hot_issue;/
# Message: bank 0 writes nothing, expected vertex 78
