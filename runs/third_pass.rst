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

Sign-off
--------

The tile's whole run (commit 46e8e15) passed all 27 checks, with the same
figures as in the second pass and the new outline goal (8,161.8 um2 against
8,162). The top's whole run (commit a0b1d19, 14 jobs) gave:

============================== ======================== ========================
Figure                         Second full pass         Third full pass
============================== ======================== ========================
Setup, func SS                 -101.6 ps, 64 endpoints  +16.2 ps
Hold, func FF                  -97.5 ps, 918 endpoints  -7.1 ps, 1 endpoint
Port register skew, SS         114 ps (48 of 383 over)  met
Clock pin slew, TT             155.5 ps on 28 pins      98.6 ps on 65 pins
Data slew, SS                  82 pins, worst 0.604 ns  6 pins, worst 0.380 ns
Static IR drop, VDD and VSS    2.93% and 3.00%          0.69% and 0.67%
LVS, routing                   GDS merge fault (fixed)  pass
Gate-level runs                0 of 24                  0 of 24
Hold cells at the top          10,254                   2,859
Cells of the top (placed)      31,808                   24,896
Power, workload, typical       142.9 mW                 126.0 mW
============================== ======================== ========================

The remaining hold miss is a tower input whose register the stitch placed
in column 2, and whose path is already three RVT cells deep. The slew
misses sit on the core reset's fanout, whose drivers are SLVT after the ECO.
The clock pins over 60 ps at TT hang on the leaves of local trees around
SRAM 1, nine to eighteen registers a leaf over long wires. Each of these
needs a cell added or resized, which the ECO cannot do without incremental
routing.

Own checks
~~~~~~~~~~

Scan shift through all 43,822 flops (``make gate-scan-top``, with the
reordered chains), the four-state run, the random starts, utilization, SLVT
share (top 5.8%), slice containment and the chain trace passed.
``make check-clocks`` with the sign-off run's extraction:

======================================== ================== ==================
Figure                                   SS                 FF
======================================== ================== ==================
``clk`` registers from their mean        -27.5 / +33.7 ps   -32.4 / +39.6 ps
Tiles' registers from that mean          -6.7 / +12.3 ps    +11.3 / +26.2 ps
Crossing, ``axi_clk`` to ``clk``         +31.2 ps           +12.1 ps
Crossing, ``clk`` to ``axi_clk``         -37.0 ps           -24.7 ps
======================================== ================== ==================

The chains were trimmed with placement parasitics, under which the
crossings read 13 ps or less, and the extracted clock paths to the strip
came out about 30 ps apart at SS. ``make check-flat`` met hold at both
corners (SRAM inputs +3.7 ps at FF) and missed setup by 2.2 ps on one tower
input, because the flat run's mean arrival includes the tiles' registers
and takes one of them as the input budget's reference, while the two
``HB4xp67`` hold cells on that input take 255 ps at SS for the hold that FF
needs. ``make check-hold`` counts 2,859 hold cells against its bar of 1,600.

The top's DRC found no marker beyond a stock block's rules (281,673 of
them, against 135,574 in the second pass, most on the denser M8 and M9
straps), and the whole run ended::

    SIGNOFF OPEN tau_top (not signed off): 25 passed; open: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Power at the workload is 126.0 mW (typical), against 142.9 mW in the second
pass, of it 8.9 mW in the top's own cells, and ``make power-levels`` finds
the macro load equal to the tile's run and the SRAMs at 6.0 mW each.
