# the lane's setup gate held open by its test enable
/u_setup_gate (/,/);/s/\.test_enable(test_mode)/.test_enable(1'b1)/
