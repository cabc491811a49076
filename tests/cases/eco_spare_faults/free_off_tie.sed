# input B of a free NOR2 of group r2_c4 taken off the tie net and left open
s/ ( spare_r2_c4_nor2_1 B )//
