# The idle give-back ignores the hot path's issue, so the main path writes the
# hot sum while a hot add is still on its way into it.
s/^  assign give_back = hot_valid & ~hot_clean & (acquire | (~main_offered & ~hot_issue));$/  assign give_back = hot_valid \& ~hot_clean \& (acquire | ~main_offered);/
# Message: bank 0 writes word 20, expected no write
