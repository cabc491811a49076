# A unit enable register in the triangle intake, set from the skid buffer's
# state and not from the port's valid input, holds the framing and count
# registers' clock: a triangle that arrives in a pass after a pause is handed
# over at the edge after its capture and missed. Since release 1.1 a clean
# triangle waits one cycle for the face-normal unit to wake, which hides the
# late enable, so only a triangle dropped for an index error shows it.
/^  dmm_icg u_control_gate (/i\
  logic unit_awake;\
\
  always_ff @(posedge clk) begin\
    unit_awake <= beat_valid | spare_valid;\
  end\

s/^    \.enable(rst | flush | beat_pop | pass_start | head_drop | pass_end | stray_beat),$/    .enable(rst | flush | pass_start | head_drop | pass_end | ((beat_pop | stray_beat) \& unit_awake)),/
s/^    \.enable(rst | pass_start | triangle_pop),$/    .enable(rst | pass_start | (triangle_pop \& unit_awake)),/
