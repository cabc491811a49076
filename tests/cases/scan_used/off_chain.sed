# the used spare flop left off the chain: the control register's scan input
# taken from the flop before it, and the spare's scan input tied low
s/\.SI(stopped)/.SI(errors_n)/
s/\(spare_b0_c0_sdfh_1 (.*\)\.SI(errors_n)/\1.SI(low)/
