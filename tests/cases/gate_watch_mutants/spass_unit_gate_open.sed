# the shell lane's unit gate enabled at every edge
/^  dmm_icg u_unit_gate_spass (/,/^  );/s/^    \.enable(unit_enable_spass),$/    .enable(1'b1),/
