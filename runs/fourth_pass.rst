Fourth full pass
================

This pass rebuilt the tile from synthesis for the assertion guard of the run
record Tile assertions before the first reset (the plain flag, commit
1b761a5), and the top from synthesis on the tile's new views, with the leaf
and SRAM clock changes of commit 3523187 and the ECO of commits 1314de4 and
d76d148. The tile ran at 8 threads, the top's synthesis and placement at 4,
its clock tree and global routing at 6 and its detailed routing at 12, with
other runs beside them, so the times below are longer than the machine
gives to a run alone.

Tile
----

The new netlist has 27,357 cells against 26,968. Placement, the clock tree
and routing followed the same scripts; detailed routing took 83 minutes and
ended at 0 violations in its fifth iteration.

The first sign-off run of the rebuilt tile failed one item::

    fail slew/func/SS: 1 pins over; worst u_merge/chain_out_data[18]$_SDFF_PP0_/SI 0.3292 ns (at most 0.32)

The pin ends a scan hop of 105 um from a lane register at the top of the
tile to the merge unit at its bottom, driven by the register's ``QN``. The
ECO scripts moved to ``flow/common`` and the tile's final stage now runs them
with the repair off. Two faults kept the first two tries from swapping: STA
names with brackets did not map to database cells (now
``sta::sta_to_db_inst``), and the swap list lost its escapes on the way
back (now written as Tcl lists). The third swapped the register to SLVT::

    eco: swap g_lane\[1\].u_lane/stage4_cone1_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
    eco: after slow slew 0 pins over the limit

The swap moved two table entries of one arc in each of the tile's Liberty
views by 0.008 ps. The top's clock tree had already been built on the views
before the swap, so its stamp no longer matches the views and a later
``make`` rebuilds the top from its clock tree. The ECO's settings in the
top's ``route.mk`` were also renamed (``ECO_*``) while its global routing
ran, and its final stage ran the ECO scripts of commit d76d148 under their
earlier paths in ``flow/top``. The whole run of the tile
then read::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================================ ================== ==================
Figure (sign-off)                Third full pass    Fourth full pass
================================ ================== ==================
Cells after synthesis            26,968             27,357
Setup, SS                        +0.8 ps            +3.9 ps
Hold, FF                         +10.3 ps           +8.7 ps
Power (workload, typical)        10.89 mW           10.73 mW
Static IR drop                   0.30%              0.34%
Mutants, all and control         96.7% and 95%      93.3% and 95%
================================ ================== ==================

Top
---

================================= ============ ================================
Stage                             Time         Result
================================= ============ ================================
Synthesis to placement            20 min       as in the third pass
Clock tree, trim, repair          8 min        28 of 179 leaf drivers moved
                                               (farthest 44.0 um), 208 chain
                                               buffers kept, 2,711 hold cells
Global routing and repair         22 min       0 overflow, 276 buffers for
                                               slew, 3,017 hold cells
Detailed routing                  92 min       0 violations, 457,414 um
ECO and final report              21 min       6 flavor swaps
================================= ============ ================================

The ECO's own extraction found no setup miss, 2 hold misses at FF
(-1.3 ps), 19 slew pins at SS and the crossing at +16.9 and -6.8 ps. One
``axi_clk`` chain buffer swapped to RVT brought the crossing to +3.2 and
+6.9 ps, two buffers on the hold paths went to RVT, and three slew drivers to
a faster flavor. Its report (``6_eco.rpt``)::

    corner   figure                                     before        swapped          after
    slow     setup worst slack (ps)                       16.4           16.4           16.4
    slow     slew misses (pins)                             19             11             11
    fast     hold worst slack (ps)                        -1.3            0.7            0.7
    fast     hold failing endpoints                          2              0              0

The repair that would buffer the remaining slew pins is off by default,
since it costs a second detailed route (run record Top ECO after routing). A
repair run on a copy of this top, started beside sign-off at 5 threads,
added 22 cells (slew and hold buffers) and routed 44 nets, and stood at 83
violations at 20% of the router's first iteration after about 45 minutes,
when it was stopped to leave the machine to sign-off.

Sign-off
--------

The top's whole run (commit d76d148 with the build above, 8 jobs, 73
minutes) ended::

    SIGNOFF FAIL tau_top (not signed off): 26 passed; failed: gatesim; open: slack, clocks, electrical; not applicable: frozen, antenna, faults, record

DRC, LVS, routing, IR (0.71% and 0.95%), power (124.7 mW), the rebuilt views
and the goals passed. Against the third pass:

============================== ======================== ========================
Figure                         Third full pass          Fourth full pass
============================== ======================== ========================
Setup, func SS                 +16.2 ps                 +16.4 ps
Hold, func FF                  -7.1 ps, 1 endpoint      -1.1 ps, 2 endpoints
Clock pin slew, TT             98.6 ps on 65 pins       110.4 ps on 12 pins
Data slew, SS                  6 pins, worst 0.380 ns   11 pins, worst 0.410 ns
Gate-level runs                0 of 24                  24 of 24
Hold cells at the top          2,859                    3,017
============================== ======================== ========================

The gate-level runs all pass with the guarded assertions. The run still
listed the old pending row for them, and sign-off fails a row that nothing
fails under::

    fail pending/*: nothing fails under the pending row tau_top:gatesim: remove the row

The row is removed in ``signoff/pending``, which also carries the new
figures of the other rows. With it removed, the check alone on the same
build passed::

    PASS  gatesim      24 of 24 items passed, 184 s

The hold miss is a tower input whose register the ECO's own
timing put at +0.7 ps after a flavor swap, 1.8 ps from sign-off's figure.
The worst slew pin is a tower input register's ``D`` at the end of a long
input wire, and the next ten pins are the loads of one net. The clock pins
over 60 ps hang on leaves whose registers spread over up to 50 um, where the
tree builder's H-tree left them. The global router routes leaf clock nets
like signals, on M2 and M3 (the clock layers M4 to M7 apply to the tree's
inner nets), and a leaf of 17 registers in the third pass had 89 um of M2 and
M3 wire and 3.8 kOhm.

Own checks
~~~~~~~~~~

``make check-clocks`` on the sign-off extraction:

======================================== ================== ==================
Figure                                   SS                 FF
======================================== ================== ==================
``clk`` registers from their mean        -49.4 / +38.9 ps   -44.9 / +48.0 ps
``clk`` register skew (limit 89 ps)      88.3 ps            92.9 ps
Tiles' registers from that mean          -5.0 / +13.9 ps    +9.2 / +26.6 ps
Crossing, ``axi_clk`` to ``clk``         +2.0 ps            +1.0 ps
Crossing, ``clk`` to ``axi_clk``         +6.9 ps            -6.7 ps
======================================== ================== ==================

The crossing, open since the second pass, now passes. The spread of the
``clk`` registers grew from -27.5/+33.7 ps to -49.4/+38.9 ps at SS and now
fails, as does their skew at FF. Grouped by the local tree that clocks them
(a session on the final database with sign-off's SS extraction), the early
end is the north strip's own tree (``clk_branch_strip``, 65 registers,
-40.5 to -48.9 ps from the mean), and the late end lies inside the feeder's
and event buffer's gated trees (up to +29.0 ps, ``u_gate_quad``). The strip's
tree hangs on the trunk at the north edge like ``axi_clk``, whose registers
extraction put 30 to 50 ps earlier than the placement parasitics the trim
used, and which the ECO now balances by the flavor of its chain. The same
balance applied to every local tree's chain would meet the strip.

``make check-hold`` counts 3,017 hold cells (2,584 ``HB4xp67``) against its
bar of 1,600. ``make check-flat`` passes at both corners: setup +1.7 ps and
hold +21.7 ps at SS, hold +4.1 ps at FF (SRAM inputs +4.1 ps, tile row
inputs +16.6 ps). The flat run's hold at FF meets where the hierarchical
sign-off misses by 1.1 ps, because the two take different mean arrivals as
the reference of the input budget. Scan tracing (177 chains), utilization,
SLVT share (top 5.4%, tile 15.1%) and slice containment pass, and so do
``make gate-scan-tile`` and ``make gate-scan-top``.

What is left
------------

Every top miss of this pass needs a cell added: a hold buffer on two tower
inputs, buffers on two nets over the slew limit, and leaf clock buffers for
twelve clock pins. The repair ECO adds them and routed at 530 violations
after its first iteration on the third pass's top, but costs about as much
as a second detailed route. The leaf clock nets would be better kept short
in the tree itself than mended after routing.
