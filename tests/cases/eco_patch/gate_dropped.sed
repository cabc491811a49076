# the OR2 that joins the stop record into the held read data bit 9 left out,
# its output net kept
/"master": "OR2x2_ASAP7_75t_L", "pins": {"A": "_0145_"/d
