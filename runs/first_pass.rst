First full pass
===============

This record covers the first run of both levels from placement to GDS and the
first whole ``signoff run`` at each level, started by ``make signoff`` on
commit 8130c86. The stitching and clock tree decisions that led to it are in
the run record Scan stitching and clock trees.

Tile
----

The tile was built by ``make tile-final`` at 8 threads. Its clock tree,
global routing and detailed routing ran without a change of settings after
the first attempt; the second build repeated the first one's global-route
figures exactly (285,533 um of wire, 348 hold buffers, the same worst path).

============================== ====================== =========================
Stage                          Setup (flow's own)     Hold and repair
============================== ====================== =========================
Clock tree and repair          -9.8 ps on an ICG's    463 hold buffers, hold
                               ``SE``                 -4.0 ps against a 15 ps
                                                      margin
Global route and repair        -5.4 ps on ``SE``      348 hold buffers, 22
                               pins, 0 overflow       setup buffers
Detailed route                 \                      0 violations after 15
                                                      iterations, 61 minutes
Final report                   +1.5 ps                +4.3 ps
============================== ====================== =========================

The flow's own repair sees ``scan_enable`` as free and times its setup at the
core period, so the worst setup paths during repair were the scan enables of
clock gates and flops. Sign-off holds ``scan_enable`` at 0 in ``func`` and
times it at 10 ns in ``shift``. The top's repair now gives that port a setup
false path in the flow only; the tile keeps the shared hook, so its repair
spent some effort there.

The routed tile's views give these clock insertion delays at the tile's
``clk`` pin (rising edge, early to late):

========= ================
Corner    Insertion (ps)
========= ================
slow      206 to 267
typical   160 to 206
fast      133 to 179
========= ================

``make check-utilization`` reads 52.07% placed and 58.20% routed (6.1 points
of hold buffers, clock tree and repair). ``check_slices.py`` finds all 1,280
window registers and 1,868 lane pipeline registers inside their slices in the
final database.
