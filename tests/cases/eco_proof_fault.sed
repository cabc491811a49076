# the first two-input AND of the APB slave becomes an OR, in whatever
# threshold flavour the leakage recovery left it
0,/^ AND2x2_ASAP7_75t_\([A-Z]*\) \\u_apb\./s//  OR2x2_ASAP7_75t_\1 \\u_apb./
