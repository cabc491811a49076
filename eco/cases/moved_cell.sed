# one start cell one site to the east
s/^\(    - u_seq\.control_enable\$_SDFFE_PP1P_ SDFHx1_ASAP7_75t_L .* PLACED ( \)133974 /\1134028 /
