# As intake_enable_late, but the enable register stays set between clusters,
# so only a vertex stream that pauses inside a cluster, after the intake has
# drained, loses the beat handed over at the edge after its capture.
/^  dmm_icg u_control_gate (/i\
  logic unit_awake;\
\
  always_ff @(posedge clk) begin\
    unit_awake <= beat_valid | spare_valid | ~in_cluster;\
  end\

s/^    \.enable(rst | flush | beat_pop | stray_beat),$/    .enable(rst | flush | ((beat_pop | stray_beat) \& unit_awake)),/
s/^    \.enable(rst | header_go),$/    .enable(rst | (header_go \& unit_awake)),/
