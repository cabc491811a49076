# the first two-input AND of the netlist becomes an OR
0,/^ AND2x2_ASAP7_75t_L /s//  OR2x2_ASAP7_75t_L /
