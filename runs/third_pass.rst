Third full pass
===============

This pass rebuilt the top from its floorplan with the distribution of the
run record Top clock distribution, the power grid and edge margin of the
run record Top power grid and edge rows, repair after global routing, and a
scripted ECO after routing. The tile was not rebuilt: its netlist, layout
and views are those of the second full pass, and its whole run passed again.

Flow
----

The top's synthesis, floorplan and placement ran at 6 threads, the clock
tree and global routing stages at 3 threads on the same placed database,
and detailed routing at 12.

================================= ============ ===============================
Stage                             Time         Result
================================= ============ ===============================
Synthesis                         1 min        netlist equal to the last pass
Floorplan and grid                2 min        568.458 x 227.070 um, no row
                                               sliver, no PDN warning
Placement                         8 min        75,900 um2 with the macros, 59%
Clock tree, trim, repair          7 min        setup +5.2 ps, hold +15.0 ps
                                               (placement parasitics), 2,558
                                               hold cells
Global routing and repair         20 min       0 overflow, 506,938 um, setup
                                               +3.6 ps, hold +15.0 ps, 2,859
                                               hold cells
Detailed routing                  65 min       0 violations, 457,926 um
================================= ============ ===============================

The first run of the clock tree stage, without the scan order and the HB
cells, reached global routing with setup at -8.0 ps and 7,675 hold buffers.
Its detailed routing was stopped in its second iteration, and the pass went
on from the second version (run record Top clock distribution).

ECO
---

Extracted at both corners, the routed top missed setup on one clock gating
check, hold on one tower input at FF, and the slew limit on 20 pins::

    eco: before slow setup worst -25.5 ps, 1 endpoints miss, -25.5 ps in all
    eco: before fast hold worst -8.1 ps, 1 endpoints miss, -8.1 ps in all
    eco: before slow slew 20 pins over the limit

The setup path runs from the core reset synchronizer's output through its
fanout buffers (a ``BUFx5`` driving 46 loads takes 227 ps) into the enable
of the AXI strip's active gate, whose clock arrives early with the strip's
gate chain.

The ECO first repaired in the usual way: 6 buffers and a resize for slew and
214 hold buffers, legalized around the locked cells, with 423 nets to route
again. Its detailed routing stood at 322,803 violations at a fifth of the
die, as in the trial on the second pass, and was stopped. The stage now
swaps cells between threshold voltage flavors only, which share footprint
and pins:

=========================== ================ ================
Figure (flow's extraction)  before           after 24 swaps
=========================== ================ ================
Setup, SS                   -25.5 ps         +11.1 ps
Hold, FF                    -8.1 ps          -4.2 ps
Slew, SS                    20 pins          6 pins
Slew, FF                    2 pins           2 pins
=========================== ================ ================

The hold path's cells are all RVT after the swaps, so no flavor is left to
slow it, and the six drivers left over their slew limit are SLVT already.

The first whole run of sign-off on the result found 19,892 ``Min_Area``
markers on M2 and about 2,600 corner spacing markers in its routing check::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO had written the database after its extraction, which drops the
router's patches from the wires in memory. ``eco.tcl`` now only times the
design and chooses the swaps, and ``eco_apply.tcl`` makes them on a fresh
read of the routed database. That run was stopped, and the final stage and
sign-off were run again.
