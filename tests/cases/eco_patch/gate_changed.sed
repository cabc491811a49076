# the OAI21 of the stopped flop's next state made an AOI21
/"master": "OAI21x1_ASAP7_75t_L"/ s/OAI21x1_ASAP7_75t_L/AOI21x1_ASAP7_75t_L/
