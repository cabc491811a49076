# the OR gate of the trial patch made a three-input NAND, a function that no spare group holds
/"master": "OR2x2_ASAP7_75t_L"/ s/"OR2x2_ASAP7_75t_L", "pins": {/"NAND3x1_ASAP7_75t_L", "pins": {"C": "u_apb._063_", /
