# a NAND2 of group r0_c8 moved onto the rows in front of the triangle store's
# pin edge, 2.6 um west of the macro and so beyond its 2 um halo
/^ *- spare_r0_c8_nand2_1 /s/( [0-9]* [0-9]* )/( 146718 11610 )/
