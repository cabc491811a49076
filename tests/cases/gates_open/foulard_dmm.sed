# the lane's unit gate held open by its test enable; a bank gate held open
# below it passes no edge while the unit gate is closed
/u_unit_gate_spass (/,/);/s/\.test_enable(test_mode)/.test_enable(1'b1)/
