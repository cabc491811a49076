# the spare flop put to use: its D moved from the tie net to a logic net, and
# the flop left outside the chains
/spare_r0_c0_sdfh_1/s/\.D(spare_r0_c0_tie_low)/.D(logic_n)/
