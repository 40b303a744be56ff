First full pass
===============

This record covers the first run of both levels from placement towards GDS
by ``make signoff`` on commit 149a7ee. The tile reached GDS and its whole
``signoff run``. The top reached global routing; its detailed routing was
still running when the pass ended, so its GDS and whole run were not
reached. The stitching and clock tree decisions that led here are in the run
record Scan stitching and clock trees.

Tile
----

The tile was built by ``make tile-final`` at 8 threads. Its clock tree,
global routing and detailed routing ran without a change of settings after
the first attempt; the second build repeated the first one's global-route
figures exactly (285,533 um of wire, 348 hold buffers, the same worst path).

============================== ====================== =========================
Stage                          Setup (flow's own)     Hold and repair
============================== ====================== =========================
Clock tree and repair          -9.8 ps on an ICG's    463 hold buffers in the
                               ``SE``                 last round (3,203 in
                                                      all), hold -4.0 ps
                                                      against a 15 ps margin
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

The tile's whole run, ``signoff run signoff/tau_tile.toml`` from ``make
signoff``, reads ``SIGNOFF OPEN``: 24 checks pass, and three items are open.

============================== ===================================================
Check                          Tile figure
============================== ===================================================
slack                          setup +5.4 ps (func, SS), hold +6.2 ps (func, FF),
                               setup +2,738 ps and hold +6.2 ps in shift
clocks                         latency 292 ps, skew 48 ps, port skew 26 ps, clock
                               slew 39.7 ps (SS)
placement                      58.2% of the core, 30,651 cells, 4,468.9 um2
routing                        235,533 um, 324,434 vias, 0 router violations
drc, lvs                       0 violations (12,309 markers of 14 stock-block rules
                               not judged); LVS traced from the GDS
power                          10.79 mW (workload, typical), 3.62 mW of it clock
ir                             0.577% VDD, 0.582% VSS at its M6 pins: open
electrical                     18 ``scan_out`` ports meet their last flop with no
                               buffer: open
record                         no ``runs/signoff.csv`` yet: open
bench, gatesim, coverage,      pass: 12 runs on RTL and on the final netlist, lines
mutants                        100%, branches 97.2%, mutants 93% and 95%
============================== ===================================================

Top
---

The top was built with the routed tile's views. Its clock tree took 14
minutes at the slow corner, most of it in ``post_cts.tcl``::

    post-cts: one delay buffer in a chain adds 24.8 ps
    post-cts: u_event_buffer.g_sram\[4\].u_sram.u_macro clock from clknet_leaf_1_clk, 5 delay buffers, 718.0 ps at its pin, target 717.9 ps from 138 input registers
    post-cts: mean arrival clk 754.8 ps, axi_clk 763.7 ps after 28 delay buffers

========= ================= ============== ==============
SRAM      Tap arrival (ps)  Delay buffers  At its pin (ps)
========= ================= ============== ==============
0         492               9              738 (target 734)
1         491               8              715 (target 706)
2         229               20             727 (target 716)
3         498               8              708 (target 719)
4         625               5              718 (target 718)
========= ================= ============== ==============

The tree is about 755 ps deep: the tree builder puts the eight tiles and the
top's 14 clock gates on one macro tree across the die (average sink wire 467
um in the first tree), and builds the gated branches below. Repair after the
tree left setup at +5.1 ps with placement parasitics and inserted 7,940 hold
buffers (counted by ``make check-hold``: 310 end on SRAM inputs, 76 on tile
inputs, the rest on the top's registers), but left 7.3 ns of hold TNS, worst
-110.8 ps at ``u_cand_out.word_count_q[1]/SI``. Those are scan hops between flops of
different gate branches, which the tree skews by about 100 ps.

Global routing had no overflow (511,434 um, 8.7% of the resources). Its
repair started on 1,951 hold endpoints and, after 40 minutes, had halved the
hold TNS from -19.2 ns; it was stopped, and this pass routes without that
repair (``SKIP_INCREMENTAL_REPAIR`` in ``flow/top/route.mk``). Detailed
routing then started; its first iteration had reached 80% with 5,385
violations after 22 minutes at 8 threads when the pass ended. The next pass
has to bring the gated branches together in the tree, not mend the skew with
delay cells.

Own checks
----------

The project's own checks ran on the tile's final database and netlist and
on the top after its clock tree (``4_cts.odb``). The top's later stages add
wires and fill cells but no logic, since its repair after global routing is
skipped, so the netlist checks hold for its final netlist as well. Flat
timing (``make check-flat``) and the clock report (``make check-clocks``)
need the top's parasitics and were not run.

==================================== ============================================ ======
Check                                Result                                       State
==================================== ============================================ ======
``make check-scan``                  177 chains traced clean, longest 273 flops;  pass
                                     4,929 tile and 4,390 top flops on chains
``make gate-scan-tile``              20 chains, 4,929 flops shift through         pass
``make gate-scan-top``               177 chains, 43,822 flops shift through       pass
``make gate-xstate``                 no control output unknown after reset, one   pass
                                     event gives the model's 12 words
``make gate-random``                 two random starts, all QN at 1, all QN at 0: pass
                                     defined outputs after reset, model's words
``make check-slvt``                  tile 14.77%, top 4.56%, with 8 tiles 13.67%  pass
``make check-hold``                  7,940 hold buffers at the top, against the   fail
                                     script's own bar of 1,600
``make check-utilization``           52.07% placed, 58.20% routed                 pass
``check_slices.py``                  0 of 3,148 registers outside their slice     pass
==================================== ============================================ ======
