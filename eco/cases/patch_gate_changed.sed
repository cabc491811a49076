# the gate that drives control_enable's new input, OAI21 made AOI21
/"master": "OAI21x1_ASAP7_75t_L"/ s/OAI21x1_ASAP7_75t_L/AOI21x1_ASAP7_75t_L/
