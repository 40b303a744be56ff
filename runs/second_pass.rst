Second full pass
================

This pass rebuilt both levels from synthesis with three changes that the
first full pass called for: a buffer at every scan port, a denser M5 grid in
the tile, and balancing of the top's clock after its tree. The top's
synthesis, floorplan and placement now read the tile's views after its clock
tree (``build/tile/views_cts``), so that they run while the tile is routed;
its clock tree and later stages read the routed tile's views, and make stops
if the two abstracts differ (they were byte for byte equal here).

Tile
----

Scan ports
~~~~~~~~~~

The flow buffers the ports before global placement, and the chains are
stitched after it, so 18 ``scan_out`` ports met their last flop directly.
``scan_stitch.tcl`` now puts a ``BUFx2`` between every scan port and its
chain (40 at the tile, 34 at the top)::

    scan stitch: 4929 flops on chains, 20 tie cells removed, 40 port buffers

The first build marked them dont_touch, and hold repair then stopped::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[8]'.

They are plain cells now, and sign-off's ``electrical`` check finds a buffer
at every tile port.

Power grid
~~~~~~~~~~

The tile is fed at its M6 pins, which sign-off takes as ideal sources, so
the drop lies in the M5 straps, the via stacks down to the rails and the
rails. Halving the M5 pitch from 5.4 um to 2.7 um halves the current of each
of them. Global routing needed three extra iterations and then had no
overflow, with M5 at 37% of its resources and M3 the fullest layer at 60%.

Results
~~~~~~~

The tile's whole run (``signoff run signoff/tau_tile.toml --record`` on
commit 51d7d1a) passed every check but three, and those three failed only
because their rows in ``signoff/pending`` had nothing left under them:
``ir`` and ``electrical`` now pass, and ``record`` wrote ``runs/signoff.csv``.

============================== ======================= =======================
Figure                         First full pass         Second full pass
============================== ======================= =======================
Static IR drop                 0.58%                   0.30% (2.1 mV)
Unbuffered scan ports          18                      0
Setup, func SS                 +5.4 ps                 +0.8 ps
Hold, func FF                  +6.2 ps                 +10.3 ps
Clock latency, skew, port skew 292, 48, 26 ps          314, 36, 21 ps
Hold buffers, tree and GRT     463 and 348             3,436 and 568
Utilization, placed and routed 52.07%, 58.20%          52.26%, 58.55%
Cells, cell area               30,651, 4,468.9 um2     31,116, 4,496.5 um2
Wire                           235,533 um              243,625 um
Power (workload, TT)           10.79 mW                10.89 mW
Detailed routing, 8 threads    61 min, 0 violations    66 min, 0 violations
============================== ======================= =======================

The hold repair after the tree started on 2,007 endpoints, most of them
scan hops (worst ``u_ctrl/stage_phi_q[0][38]/SI`` at -40.2 ps against the
15 ps margin), and inserted seven times as many buffers as in the first
pass. The cause was not diagnosed in this pass. The tile's own tree also
puts its 24 clock gates on the tree builder's macro tree, as the top does, so
the same gate branch skew is the first suspect. Setup at +0.8 ps leaves no
room for a larger tile.
