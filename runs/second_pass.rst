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
Hold buffers, tree and GRT     3,203 and 348           3,436 and 568
Utilization, placed and routed 52.07%, 58.20%          52.26%, 58.55%
Cells, cell area               30,651, 4,468.9 um2     31,116, 4,496.5 um2
Wire                           235,533 um              243,625 um
Power (workload, TT)           10.79 mW                10.89 mW
Detailed routing, 8 threads    61 min, 0 violations    66 min, 0 violations
============================== ======================= =======================

The hold repair after the tree started on 2,007 endpoints, most of them
scan hops (worst ``u_ctrl/stage_phi_q[0][38]/SI`` at -40.2 ps against the
15 ps margin), and inserted 3,436 buffers. The first pass's 463 counted
only the last round of a repair that never reached its margin; its tree
stage holds 3,203 hold buffers (run record Tile hold buffers after the clock
tree). The tree is not the cause: on ``4_cts.odb``, with the tree's own wire
settings, every gate's registers have their mean arrival within 15 ps of
each other at SS (315 to 335 ps) and 11 ps at FF, and the free-running ones
spread over 32 ps at both corners. The first pass's repair ran while setup
still missed on the ``scan_enable`` pins, which this pass no longer times
in the flow; whether that held its hold repair back was not checked. Setup
at +0.8 ps leaves no room for a larger tile.

Top
---

Clock tree probe
~~~~~~~~~~~~~~~~

``make top-cts-probe`` builds the top's trees on the placed database and
reports the slow-corner arrival of each clock gate's registers, of the
free-running registers and of the tiles' clock pins, before any repair. On
the top placed with the early tile views, the stock settings gave::

    probe: clk                        624 sinks  mean  853.0  low  806.8  high  974.8 ps
    probe: tiles (clk)                  8 sinks  mean  490.7  low  460.8  high  508.2 ps
    probe: u_event_buffer.u_gate_head.u_icg   648 sinks  mean  855.7  low  825.6  high  889.9 ps
    probe: u_row_bus.u_gate_row.u_icg         640 sinks  mean  844.5  low  795.0  high  879.9 ps
    probe:      974.8 ps at ( 561.6,   88.4) u_cand_out.cand_data\[5\]$_SDFF_PN0_ on clknet_leaf_7_clk_regs

Every gate's registers lay within 19 ps of the free-running mean, so the
gate branches were not what spread the tree in this build. The spread lay
inside the register tree. A trace of the latest leaf showed why::

    clkbuf_leaf_7_clk_regs   BUFx24_ASAP7_75t_L    out 974.0 ps at (565.4, 88.2)
    wire9369                 BUFx16f_ASAP7_75t_SL  out 892.2 ps at (421.5, 88.2)
    wire9370                 BUFx12f_ASAP7_75t_SL  out 854.7 ps at (341.7, 88.2)
    max_length9372           BUFx12f_ASAP7_75t_SL  out 818.1 ps at (253.6, 88.2)
    clkbuf_2_3_0_clk_regs    BUFx24_ASAP7_75t_L    out 771.1 ps at (234.7, 66.8)

The register tree's root stands at the centre of the top's registers, over
the tile row, behind 16 delay buffers that the tree builder adds so that the
registers wait for the tiles' insertion delay. The candidate output
registers at the east end hang on a 330 um chain of wire buffers below the
tile row, and the input registers of the towers spread over 807 to 895 ps.
``-balance_levels`` gave the same tree. A distance of 60 um between buffers
and macro clusters of at most 60 um changed the spread little, and macro
clusters of one sink crashed the tree builder (signal 11 in
``writeClockNetsToDb``).

Balancing after the tree
~~~~~~~~~~~~~~~~~~~~~~~~

``balance_gates.tcl`` runs in the top's clock tree stage before the SRAMs
are hung on the tree. It delays any gate whose registers run early, and
moves the registers on port paths (466 of them, found by walking the
netlist from each data port to the first register) whose leaf lies further
than 20 ps from their clock's mean: early ones behind delay buffers on their
own leaf, late ones onto a leaf buffer of their own from a tree buffer within
80 um that arrives 40 to 490 ps ahead of the mean, tiles' leaves included,
padded with delay buffers. With the routed tile's views the mean came to
786 ps::

    balance: 18 port registers from clknet_leaf_35_clk_regs onto clknet_leaf_5_clk, 47.8 um away, 9 delay buffers, now 777.9 ps against 785.6 ps
    balance: no clock buffer of clk arrives early enough for the port registers on clknet_leaf_7_clk_regs; left alone
    balance: 222 port registers moved, 68 buffers added

The candidate output registers (909 ps) and three leaves of tower input
registers (about 820 to 830 ps) found no tap in reach and stayed late.

The hold repair after the tree then started on 4,167 endpoints and stopped
with a miss::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max 5.43
    worst slack min -86.34

``make check-hold`` counts 10,254 hold buffers in ``4_cts.odb`` (549 end on
SRAM inputs, 78 on tile inputs), against 7,940 in the first pass. The worst
hold path is a scan hop from a row-bus register into a candidate output
register. The east branch is late at both corners, by the same amount
(clock arrival with placement parasitics)::

    u_cand_out.word_count_q[1]/CLK   slow 908.7 ps   fast 618.3 ps
    u_row_bus.row_q[616]/CLK         slow 825.8 ps   fast 539.9 ps

so the hop needs about 90 ps of delay at FF. Repair put three buffers on it
and stopped. Global routing had no overflow (525,375 um, 8.9% of the
resources).

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing at 12 threads took 91 minutes and ended with no violation
after 40 iterations (9,126 after the first, 1,269 after the second, then one
or two M3 spacing markers for about 30 iterations). 466,043 um of wire.

The flow's final report then stopped::

    [WARNING PSM-0038] Unconnected shape on net VSS at (569.106um, 90.711um) - (569.646um, 90.729um), layer: M1.
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_356_9_Right_3523/VSS at location (569.592um, 96.660um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

Tile 7's row halo of 1.08 um leaves rows two sites wide between the tile and
the core's east edge. They hold only tap, fill and decap cells, and no VSS
strap reaches their rails (a VDD one does). The first pass never reached
this stage, so the sliver went unseen. ``pre_final.tcl`` now removes, in any
sliver under 2 um beside a tile, the cells and the M1 and M2 rail pieces of
each supply net that no via from M2 up reaches (1,431 cells, 714 pieces),
after which ``check_power_grid`` finds both nets connected. The floorplan
should not make the sliver in the first place; that waits for the next top
floorplan, as it moves every later stage.

Whole runs
----------

``make signoff`` ran on commit fb2786a from 15:00 to 16:57. Every layout
stage was up to date, so it went straight to the tile's run (17 minutes),
then the top's (71 minutes, most of it in DRC on 267 windows), then the own
checks. Seven of its ten steps passed.

The tile's run reads ``SIGNOFF PASS tau_tile: 26 passed``.

The top's run found these misses (slow corner unless named)::

    fail setup/func/SS: -0.10164 ns (at least 0), u_feeder.tower_data_q[21]$_DFF_P_/QN to u_feeder.quad_q[0][10]$_DFF_P_/D; 64 of 12274 endpoints miss, by 2.032 ns in all
    fail hold/func/FF: -0.097514 ns (at least 0), u_row_bus.row_q[618]$_SDFF_PP0_/QN to u_cand_out.word_count_q[2]$_SDFFE_PN0P_/SI; 918 of 12272 endpoints miss, by 18.43 ns in all
    fail port_skew/func/SS/clk: 0.11408 ns (at most 0.04455), u_cand_out.cand_data[31]$_SDFF_PN0_/CLK at 0.8869, mean 0.7728; 48 of 383 port registers over
    fail slew/func/SS: 82 pins over; worst _23771_/B2 0.6043 ns (at most 0.32)
    fail drop/VDD: 2.9347 % (at most 2.5), 20.5 mV at clkbuf_2_2_0_clk_regs (185.814, 66.69)
    fail gds/cells: 1 cells differ between the GDS and the database: tau_tile is not drawn as in its library
    fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tau_cand_merge.sv:137: Assertion failed in tau_tb.dut.u_g_tile[2].u_tile.u_merge

The timing and clock misses follow from the tree described above. The
setup miss is new after routing: the flow's own timing after the tree read
+5.4 ps with placement parasitics, and the tower input registers, which the
balancing step moved onto other leaves, now launch late into the feeder's
registers. The slew misses are on data nets that repair after global routing
would have buffered; that repair is skipped at the top.

The LVS and DRC faults came from the GDS merge. A comparison of the
``tau_tile`` cell in the top's GDS with the tile's own GDS found the same
instances and the same top-level shapes, but 189 of its 192 child cells
changed: the merge reads the platform's standard cells, the tile's GDS with
its own copies of them, and the top's DEF with vias of the same names, and
KLayout adds up the shapes of cells that share a name. The standard cells came
out with every shape twice. One shared via, ``VIA45_1_2_58_58``, has an M4
pad of 480 x 384 nm at the top and 416 x 96 nm in the tile, so every via
stack of the tile's grid got the top's pad as well; those pads, 2.7 um apart
along each M5 strap, are where the deck's new M4 markers lie::

    fail rule/M4.AUX.3: 738 of 'M4 may not bend' at (275.32, 92.93) in tau_top, (275.44, 92.93) in tau_top, (278.02, 92.93) in tau_top and 735 more; stock blocks have none
    fail rule/M4.S.1: 8044 of 'Min. vertical spacing between M4 : 24nm'
    fail rule/M4.W.3: 17624 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The GDS step now merges a copy of the tile whose standard cells are empty and
whose seven shared vias carry names of their own
(``scripts/tile_gds_for_top.py``); in the new GDS every child cell of
``tau_tile`` has the shapes of the tile's own GDS. ``signoff run --only
lvs,structure`` on the rebuilt GDS passes both (LVS failing only on its
pending row, which is gone now), and ``signoff run --only drc`` on it finds
no marker outside the stock-block rules (267 of 1,334 windows, as in the
whole run). The first try emptied the shared vias instead of renaming them;
that would have given the tile the top's pad.

The gate-level runs stop at time 0 in all twelve tests from the random and
all-ones starts. At the top the tile's reset comes from the top's reset
synchronizer, which the start fills at random, so the merge unit's assertion
that no list arrives during a merge fires before any reset. The assertion
needs to wait for the first reset; that is a change to the tile's RTL, with
this run as its reason, and it reruns the tile's whole flow.

Own checks
----------

``make signoff`` then ran the project's own checks on the final databases,
the sign-off runs' netlists and parasitics.

==================================== ============================================ ======
Check                                Result                                       State
==================================== ============================================ ======
``make check-utilization``           52.26% placed, 58.55% routed                 pass
``make check-slvt``                  tile 14.31%, top 4.00%, with 8 tiles 13.14%  pass
``make check-slices``                0 of 3,148 registers outside their slice     pass
``make check-scan``                  177 chains traced clean, longest 273 flops   pass
``make check-clocks``                tile skew 41.9 ps (SS), 38.6 ps (FF); top    fail
                                     ``clk`` skew 197.6 ps (SS), 166.6 ps (FF),
                                     crossings off by -55.2 ps (SS, ``axi_clk``
                                     to ``clk``) and -69.9 ps (FF, ``clk`` to
                                     ``axi_clk``) against 30 ps
``make check-hold``                  10,254 hold buffers at the top (bar 1,600)   fail
``make check-flat``                  SS: setup -101.5 ps, hold -128.0 ps; FF:     fail
                                     hold -97.7 ps; tile row inputs +137.0 ps
                                     (SS), +21.5 ps (FF); SRAM inputs +15.4 ps
                                     (SS), -24.0 ps (FF)
``make power-levels``                failed in the run (see below); 133.304 mW    pass
                                     of macro load against 133.304 mW after the
                                     fix
``make gate-scan-tile``              20 chains, 4,929 flops shift through         pass
``make gate-scan-top``               177 chains, 43,822 flops shift through       pass
``make gate-xstate``                 no control output unknown after reset        pass
``make gate-random``                 two random, all-ones and all-zeros starts:   pass
                                     defined outputs, one event matches
==================================== ============================================ ======

``make power-levels`` expected the SRAMs to draw the 6 mW allowance alone,
but sign-off adds that allowance to each SRAM's Liberty power (3.24 mW each
here), so the check read 13.8% off. It now takes the SRAMs' Liberty power
from the top's instance table and passes. Given a tile report with its
power at zero, it fails (188.5% off), and given an instance table without
its columns, it stops.

The structure check failed on a stale allow entry: the candidate word's low
four bits are constant in the RTL, but in the layout's netlist scan flops
drive them. The entry is removed, and ``signoff run --only lvs,structure`` on
the rebuilt GDS passes structure.
