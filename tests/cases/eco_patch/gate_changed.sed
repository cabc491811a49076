# the OR gate of the trial patch made an AND gate
/"master": "OR2x2_ASAP7_75t_L"/ s/OR2x2_ASAP7_75t_L/AND2x2_ASAP7_75t_L/
