# Clock tree settings

# Estimate clock wires on M5, whose resistance the tree is routed on, and not with the
# platform's signal estimate of 51 ohm/um, which lengthens the tree.
set_wire_rc -clock -layer M5
