# Tile global routing: the margin of the repair that follows it
#
# The repair after global routing times slews on the global route's parasitics. A
# clean build's routed and extracted tile read 11 pins over the 0.32 ns slew limit at
# FF (worst 0.3259 ns), all loads of one placement buffer's net (a BUFx10 with 65 loads
# over a 15 x 39 um box), which that repair, with no margin, had passed; the ECO's
# flavor swap could make the buffer no faster (run record Build repeatability). The
# top met the same class with up to 19% between estimate and extraction and repairs
# with a margin for it. Here the repair takes TILE_ROUTE_SLEW_MARGIN (%) for this stage
# only: global_route.tcl calls the repair right after this hook, and placement's repair
# keeps no margin.
set ::env(SLEW_MARGIN) $::env(TILE_ROUTE_SLEW_MARGIN)
