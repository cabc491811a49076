# group r2_c4 without its second NOR2: the cell and its pins taken out
/^ *- spare_r2_c4_nor2_2 /d
s/ ( spare_r2_c4_nor2_2 [A-Z0-9]* )//g
