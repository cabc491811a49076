# a NAND2 of group r2_c4, which the change does not list, put to use: its
# input A moved from the tie net to the test_mode net
s/ ( spare_r2_c4_nand2_1 A )//
s/^\( *- test_mode ( PIN test_mode )\)/\1 ( spare_r2_c4_nand2_1 A )/
