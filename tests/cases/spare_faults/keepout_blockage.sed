# a NAND2 of group r2_c1 moved into the soft blockage at the mouth of the
# replica channel
/^ *- spare_r2_c1_nand2_1 /s/( [0-9]* [0-9]* )/( 25380 53460 )/
