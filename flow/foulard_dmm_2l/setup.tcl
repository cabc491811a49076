# the derivative is release 2.0's block with two shell lanes on its own outline
source flow/foulard_dmm/setup.tcl
