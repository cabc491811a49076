# A unit enable register in the vertex intake, set from the skid buffer's
# state and not from the port's valid input, holds the framing and header
# registers' clock: after idle, a pause or a reset, the beat handed over at
# the edge after its capture is missed.
/^  dmm_icg u_control_gate (/i\
  logic unit_awake;\
\
  always_ff @(posedge clk) begin\
    unit_awake <= beat_valid | spare_valid;\
  end\

s/^    \.enable(rst | flush | beat_pop | stray_beat),$/    .enable(rst | flush | ((beat_pop | stray_beat) \& unit_awake)),/
s/^    \.enable(rst | header_go),$/    .enable(rst | (header_go \& unit_awake)),/
