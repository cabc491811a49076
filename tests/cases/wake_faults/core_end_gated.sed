# The crossing's core end is clocked only while a reset, the core's reset as
# the APB side sees it, or a cluster pass (the accumulator memories' owner
# flag) keeps its gate open, so a register access in idle is never taken.
/^  dmm_cdc u_cdc (/i\
  logic cdc_core_clk;\
\
  dmm_icg u_cdc_core_gate (\
    .clk(clk),\
    .enable(core_reset | reset_cdc | core_in_reset | unit_enable_accmem),\
    .test_enable(test_mode),\
    .gated_clk(cdc_core_clk)\
  );\

/^  dmm_cdc u_cdc (/,/^  );/s/^    \.clk(clk),$/    .clk(cdc_core_clk),/
