# a NAND2 of group b0_c1 moved 3.2 um from the south core edge, which holds
# the APB, clock and test pins
/^ *- spare_b0_c1_nand2_1 /s/( \([0-9]*\) [0-9]* )/( \1 4320 )/
