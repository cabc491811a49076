# input B of a NAND2 of group r2_c4 taken off the tie net and left open
s/ ( spare_r2_c4_nand2_1 B )//
