# the first two-input AND of the APB slave becomes an OR; the slave is small
# and near the ports, so the proof finds the difference in seconds
0,/^ AND2x2_ASAP7_75t_L \\u_apb\./s//  OR2x2_ASAP7_75t_L \\u_apb./
