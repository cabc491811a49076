# the first new gate on a net of the changed unit made a three-input NAND, a
# function that no spare group holds
0,/"pins": {[^}]*"u_result\./s/"master": "[A-Za-z0-9]*_ASAP7_75t_L", "pins": {"\([A-Z0-9]*\)": "\([^"]*\)"\(.*"u_result\.\)/"master": "NAND3x1_ASAP7_75t_L", "pins": {"C": "\2", "\1": "\2"\3/
