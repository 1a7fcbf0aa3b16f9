# The platform estimates clock wires at its average over all layers (51 ohm/um).
# The tree is routed on M4 and above, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
