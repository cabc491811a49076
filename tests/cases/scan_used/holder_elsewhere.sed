# the control register on chain 2, so that the used spare flop's chain does
# not hold it
s/\\u_seq\.control_enable_reg /\\u_seq.status_reg /
s/\\u_seq\.state_reg\[2\] /\\u_seq.control_enable_reg /
