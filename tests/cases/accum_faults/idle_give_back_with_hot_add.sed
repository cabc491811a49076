# The idle give-back ignores a marked entry waiting for the hot path, so the
# main path writes the hot sum while a hot add is still on its way into it.
s/^  assign give_back = hot_valid & ~hot_clean & (acquire | (~main_offered & ~hot_waiting));$/  assign give_back = hot_valid \& ~hot_clean \& (acquire | ~main_offered);/
# dmm_accum_paths_tb: bank 0 writes word 4, expected no write
# dmm_accum_tb: bank 0 writes word 4, expected no write
