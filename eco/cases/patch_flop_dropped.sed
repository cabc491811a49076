# the new flop left out
/"name": "u_seq.control_stop_on_error\$_SDFFE_PP0P_", "master"/d
