# Tile clock tree setup

# Estimate clock wires at M5's 19 ohm/um. The platform's clock estimate of
# 51 ohm/um makes the tree builder add levels and delay buffers, which put
# the insertion delay above the tile's 250 ps.
set_wire_rc -clock -layer M5
