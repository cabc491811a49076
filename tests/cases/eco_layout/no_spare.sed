# the NOR2 of the stop record's read term made a three-input NAND, a function
# that no spare group holds
/"master": "NOR2x1_ASAP7_75t_L"/ s/"NOR2x1_ASAP7_75t_L", "pins": {/"NAND3x1_ASAP7_75t_L", "pins": {"C": "u_seq._0238_", /
