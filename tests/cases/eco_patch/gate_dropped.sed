# the OR gate of the trial patch left out, its output net kept
/"master": "OR2x2_ASAP7_75t_L"/d
