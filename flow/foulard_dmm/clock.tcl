# Clock wires are estimated on M5 (19 ohm/um), where the trunk will run; the
# platform's default assumes 51 ohm/um.
set_wire_rc -clock -layer M5
