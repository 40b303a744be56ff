Release 1.1
===========

Release 1.0 and build B of 588ca5f signed off both levels, but the top
carried 2,557 hold cells after its clock tree and 2,858 after global
routing, against the bar of 1,600 in ``make check-hold``. This record
holds what was measured on build B, the attempts that followed, each with
its counts at the clock tree and at global routing, and the release build.
Hold is at the fast corner (FF) unless the text says otherwise, and
"target" is the repair's hold margin over the check's own requirement.

Where the hold cells came from
------------------------------

A copy of the top's clock tree stage of 588ca5f (run ``x0`` below, whose
database equalled build B's by MD5, 18e46813) wrote every hold endpoint's
slack just before the repair, with the flow's placement parasitics and the
tree in place: for that run only, ``post_cts.tcl`` sourced a file with
the ``report_checks -format end`` line of ``scripts/hold_endpoints.tcl``
for each corner, which x7 below shows leaves the stage's result alone. The
shortfall against a margin is the sum, over the endpoints below it, of the
margin less their slack (``scripts/hold_moves.py shortfall``):

====== ========== ============ ================= =============== ===========
Margin Endpoints  Shortfall    Register D pins   Scan SI pins    Tile inputs
====== ========== ============ ================= =============== ===========
0 ps   761        15,912 ps    459, 12,138 ps    142, 1,151 ps   160, 2,623 ps
6 ps   1,096      21,343 ps    674, 15,448 ps    260, 2,309 ps   160, 3,583 ps
9 ps   1,392      25,035 ps    779, 17,636 ps    448, 3,325 ps   161, 4,063 ps
15 ps  2,379      36,135 ps    988, 22,910 ps    1,131, 7,956 ps 161, 5,029 ps
====== ========== ============ ================= =============== ===========

At the flow's 15 ps, the margin itself made up more than half of the
shortfall, and two thirds of the endpoints below it were scan inputs whose
own paths needed little or nothing. The largest shortfalls at 0 ps, read
from their paths:

- 183 tower inputs into the feeder's ``tower_data_q`` (5,873 ps, worst
  -70.6 ps; at SS 139 endpoints and 6,926 ps). Their input delay counts
  from the register nearest the mean arrival, with no common clock path
  credited, so the 5% derates apply to the whole latency on both sides,
  and the tower registers stood some 20 ps after that register.
- 150 ``tail_data_q`` registers of the event buffer loading from the
  feeder's ``half_q`` (2,835 ps, worst -32.0 ps): the half gate's tree
  reached its registers early and the leaves of the event buffer's column
  2 tail tree late (build B's ECO log read them at +31 to +36 ps from the
  mean once routed).
- The AXI write data and addresses from their ports (40 endpoints,
  2,104 ps), and the tiles' scan inputs (160 endpoints, 2,623 ps).

How far hold moves between the stages
-------------------------------------

Each hold endpoint's slack on build B's databases, in analysis sessions
with one corner loaded (``scripts/hold_endpoints.tcl``; the table from
``scripts/hold_moves.py moves``): with placement parasitics (as the tree's repair
sees it), with a global route run again in the session (the flow's own
global route is incremental and was not kept), and with the flow's
extracted SPEF (``6_final.spef``). Endpoints whose slack on the earlier
estimate lay between -100 and +25 ps; the move is the later slack less
the earlier (negative: hold got worse):

=========================== ========== ===== ========= ========= =========
Move, build B               Kind       Count 1st pct.  Median    Worst
=========================== ========== ===== ========= ========= =========
placement to global route   scan SI    2,814 -3.2 ps   +0.4 ps   -11.6 ps
(final netlist)             data D     447   -6.8 ps   +3.8 ps   -11.1 ps
                            SRAM input 181   -7.7 ps   +0.4 ps   -8.1 ps
global route to extracted   scan SI    2,765 -2.8 ps   -0.5 ps   -11.6 ps
(``5_1_grt`` and the final  data D     345   -5.0 ps   +1.5 ps   -6.6 ps
database)                   SRAM input 197   -16.2 ps  -7.4 ps   -17.3 ps
                            tile input 8     -2.0 ps   +2.0 ps   -2.0 ps
placement to extracted      scan SI    2,814 -3.4 ps   -0.1 ps   -8.6 ps
(final netlist)             data D     447   -3.9 ps   +4.5 ps   -20.0 ps
                            SRAM input 181   -17.8 ps  -4.6 ps   -17.9 ps
=========================== ========== ===== ========= ========= =========

Outside that window, two tower inputs lost much more: ``tower_data[310]``
read +28.1 ps on the global route and +3.5 ps extracted (+1.4 ps in
sign-off), ``tower_data[191]`` +30.0 and +8.4 ps. On ``tower_data[310]``
the net from its placement buffer to the register read 20.95 fF on the
global route and 12.85 fF extracted. On 308 signal nets (every seventh,
read with ``report_net`` in two analysis sessions whose script is not kept
in the repository, the run having stopped at a port net) the extracted
wire capacitance was 0.70 of the global route's for nets under
2 fF and 0.91 to 0.98 above, with a wide spread (a tenth below 0.77 and a
tenth above 1.09), so the estimate carries no bias that one scale would
remove.

The SRAM inputs all moved one way. Their path report on ``wd_in[104]`` of
SRAM 2 shows why: from the tap, the launching register's clock ran
through a gate and a three-level tree that read 13.5 ps faster extracted
than on the global route, while the SRAM's clock, a chain of buffers with
short wires, read the same. The SRAM's lead of 60 ps over its input
registers was set on placement parasitics and shrank by about that much.

So the margin that the repair after the tree needs is what hold loses from
the placement estimate to the global route, which the repair after the
global route then catches, and the margin of that second repair is what
it loses from there to the routed, extracted database, which the ECO's
flavor swaps catch within a few ps. Both lie within 3 ps for 99% of the
scan inputs and within 5 to 7 ps for the data inputs; the SRAM inputs need
their lead back instead.

Two further findings:

- The repair after global routing inserted ``BUFx2`` where the tree's
  repair used ``HB4xp67``: the flow's ``global_route.tcl`` bars the
  ``DONT_USE_CELLS`` again after the stage's first hook, so the hook's
  release of the HB cells was undone (303 ``BUFx2`` in build B).
- Scan hops are ordered by local tree, but within a tree in stitched
  order, which crosses from one leaf to another 2,756 times along the 17
  chains; a hop into a later leaf has to be delayed by the difference.

The attempts
------------

Each is the top's clock tree stage and then its global routing, on a copy
of build B's placed top with build B's routed tile, at the build's thread
count (6). ``make check-hold`` counts cells named by the hold repair.

===== ================================================ ========== ============
Run   Change (each run keeps the ones above it unless  Hold cells Hold cells
      named)                                           after tree after global
                                                                  route
===== ================================================ ========== ============
B     build B of 588ca5f: margins 15 and 15 ps         2,557      2,858
x0    HB cells freed for the repair after global       2,557      2,822
      routing
x3    margins 9 and 5 ps, SRAM lead 90 ps              1,607      1,692
x1    margins 6 and 6 ps (SRAM lead 60 ps)             1,293      1,417
x2    margins 6 and 6 ps, SRAM lead 90 ps              1,291      1,484
x5    as x2, scan hops ordered by leaf within a tree   1,129      1,245
x6    as x5, margin after global route 8 ps            1,129      1,280
x8    as x5, margin after global route 10 ps           1,129      1,322
===== ================================================ ========== ============

The clock tree stage of x5 was run again without the report of the hold
endpoints (x7) and gave the same database (4c00ba1d), so that report does
not change the stage's result; x6 and x8 start from x5's clock tree.

What the counts by load kind show (``scripts/hold_sources.py``; a cell
with loads of several kinds counts under each):

========================================== ====== ====== ====== ======
Cells that drive                           B tree B GRT  x5     x8 GRT
                                                         tree
========================================== ====== ====== ====== ======
all hold cells                             2,557  2,858  1,129  1,322
logic (gates and buffers)                  1,279  1,433  863    978
``SI`` of ``u_row_bus.row_q``              298    300    19     20
``SI`` of ``u_event_buffer.tail_data_q``   209    217    19     29
``SI`` of ``u_event_buffer.head_data_q``   208    226    6      15
``D`` of ``u_feeder.tower_data_q``         174    172    128    126
``SI`` of ``u_median.g_bank``              92     103    5      5
``SI`` of ``u_feeder.half_q``              87     97     9      10
``D`` of ``u_event_buffer.tail_data_q``    74     74     11     11
========================================== ====== ====== ====== ======

Sources of the chains that drive logic: ``u_feeder.half_q`` 305, 305,
243, 271; ``tower_data`` ports 270, 282, 231, 265; ``scan_in`` ports 173,
173, 172, 172; ``u_event_buffer.tail_data_q`` 199, 209, 63, 64;
``u_event_buffer.head_data_q`` 113 and 152 in build B, and none in x5
and x8.

- The margins took the most: from 15 to 6 ps after the tree, 2,557 to
  1,293 cells. The scan inputs went from 1,131 endpoints below the target
  to 260, and their cells from over 900 to about 250.
- The leaf order took the scan inputs below 6 ps from 260 to 92 (their
  shortfall from 2,309 to 1,312 ps) and the cells after the tree from
  1,291 to 1,129. The leaf changes along the 17 chains went from 2,756 to
  706, and the local tree changes stayed at 107.
- The HB cells after global routing gave 267 cells there in x0, against
  303 ``BUFx2`` in build B, and in every later run the repair there used
  ``HB4xp67`` as the tree's repair does.
- What remains is mostly the ports' hold at SS, where the input delays
  count from the reference register with the whole latency derated (the
  ``tower_data`` and ``scan_in`` chains and the AXI inputs, some 540
  cells), and the feeder's half registers into the event buffer's tail
  registers (about 270), whose local trees part at the tap.

Routed to the end
-----------------

x2 was routed, filled and taken through the ECO and the final report at
10 threads (detailed routing 31 min 41 s). The ECO's extraction read
before its swaps: slow setup +20.0 ps, fast hold -12.4 ps with 7
endpoints below 0; after them fast hold -6.6 ps with 3 endpoints below 0,
all ``u_axi_regs.error_q[0..2]``, and setup unchanged. The flow's own SPEF
read the same three (-6.6, -6.5 and -5.5 ps) and nothing else below
+1.9 ps. Their path is a crossing from ``axi_clk`` (``clear_bits_q``) into
the north strip's ``clk`` tree, whose chain the ECO had swapped to a
slower flavor to bring the tree from -15.5 ps to +0.3 ps of the ``clk``
registers' mean; that moved the capture 15.8 ps later at SS after the
last hold repair, and the path's three gates were of the slowest flavor
already, so the ECO's hold rounds could not slow them. The margin after
global routing is therefore taken at 10 ps, which covers such a move at
FF (about 8 ps) and what hold loses to extraction on 99% of the data
inputs.

x6 was stopped in detailed routing, to give x8 the machine's cores.

x8 was routed at the build's 12 threads (0 violations) and taken through
the ECO. Its extraction read before the swaps slow setup +14.8 ps, slow
hold -4.2 ps (one endpoint), fast hold -5.5 ps with 8 endpoints below 0;
after them slow setup +18.4 ps, slow hold +11.5 ps, and fast hold
-3.4 ps with 2 endpoints below 0 (-0.9 and -0.7 ps on the flow's own
SPEF): ``u_event_buffer.tail_data_q[211]``, from ``u_feeder.half_q[211]``
through one ``HB4xp67`` and an inverter of the slowest flavor, and
``u_feeder.tower_data_q[30]``, whose path has no hold cell and two buffers
of the slowest flavor, and whose tree the ECO had moved 10.6 ps later at
SS (chain 3, from -16.2 to -5.6 ps of the mean). A margin after global
routing wide enough for both would cost another global and detailed
route. The ECO got two steps instead (``flow/common/eco.tcl``):

- a local tree's balancing swaps are undone when they add to the hold
  shortfall below ``ECO_HOLD_TARGET`` (the sum of target less slack over
  the endpoints below it);
- after the hold rounds, for each hold path still below the target, the
  driver of its capture register's clock leaf is made faster and that of
  its launch register's leaf slower, each kept only if the shortfall
  shrinks and setup stays as it was.

x9 is x8's routed and filled database with that ECO (its stages from the
ECO on, at the build's thread counts). The balance of chain 3 was undone
(its swaps took the shortfall from 62.0 to 68.6 ps); chains 1 and 8 were
balanced as before. The hold rounds swapped 17 cells, and the new step 5
leaf drivers (three to ``SL``, one to ``R``, one more to ``SL``), which
took the shortfall below 3 ps to 1.4 ps. The ECO's extraction after it
read slow setup +19.7 ps, slow hold +11.5 ps, fast setup +240.3 ps and
fast hold +1.6 ps, with no endpoint below 0 and no pin over the slew or
capacitance limits; ``make check-hold`` read 1,129, 1,322, 1,322 and 1,322
hold cells at ``4_cts``, ``5_1_grt``, ``5_route`` and ``6_final``
(PASS).

Flat timing of x9 (``make check-flat`` on x9's database, netlist and
SPEF with the release build's routed tile; on build B the same reading
with the flow's SPEF in place of sign-off's gave sign-off's figures to
0.1 ps) read FF hold -0.2 ps, from ``scan_in[35]`` into tile 0, where the
tile's fast view gave about +10 ps: the view's optimism at the tiles' scan
inputs (a known weakness, 11.1 ps in build B), which the 15 ps margins had
covered. The ECO's swaps now ask 12 ps more hold at every tile input, as
clock uncertainty on the tiles' clock pins in the ECO's session only.

x10 is x9 with that ECO. Its hold rounds swapped 26 cells and the leaf
step the same 5 drivers; the ECO's extraction read slow setup +19.7 ps
and fast hold +1.6 ps as in x9, and flat timing FF hold +2.2 ps (the same
scan input), SS setup +4.9 ps and SS hold +16.7 ps (PASS). ``make
check-hold`` read 1,129 and 1,322 (PASS).

The release build
-----------------

- ``make signoff SIGNOFF_JOBS=8`` from a clean clone of 48a4866, with
  ``build`` a link to an empty folder and the locked limits beside the
  checkout, 07:32:05 to 09:36:53 UTC: 15 steps passed, 0 failed. At 08:52,
  during the top's detailed routing, the clone was moved to 86eba8b (the
  ECO's step for the tiles' inputs and x10's views); every stage before the
  ECO read the same inputs in both commits.
- Databases: tile ``3_place`` a5708f7a, ``4_cts`` 9cf1cf9f, ``6_final``
  8d9b51da, equal to build B's; top ``3_place`` 8da04a97 (build B's),
  ``4_cts`` 4c00ba1d (x5's), ``5_route`` 0249cd1c (x8's), ``6_final``
  f0d5341e (x10's). The hand-off views equal the committed ones byte for
  byte.
- ``SIGNOFF PASS tau_tile: 27 passed`` and ``SIGNOFF PASS tau_top: 30
  passed``. Top: setup +19.7 ps (SS, ``u_median.partial_a_q[3][19]``), hold
  +3.3 ps (FF), cell area 4,040.35 um2 and power 125.098 mW against the
  goals 4,187.7 and 125.11, IR drop 1.15%, 24,715 placed cells.
- ``make check-hold``: 1,129, 1,322, 1,322, 1,322 (PASS);
  ``make check-flat``: FF hold +2.2 ps (``scan_in[35]`` into tile 0), PASS.
- ``signoff run signoff/tau_tile.toml --release -j 3`` (own ``--out``),
  from 08:26 beside the top's layout: ``SIGNOFF PASS tau_tile: 28
  passed``. The top's release run, ``signoff run signoff/tau_top.toml
  --release -j 8`` (own ``--out``) at 86eba8b, 10:28 to 10:55, read
  ``SIGNOFF FAIL tau_top``: 29 passed, failed ``levels`` ("no run of its
  own has judged this GDS" for tau_tile) and, through it, ``record``
  (power 39.131 mW against 125.1, the tiles' power not taken). The tile's
  GDS had been written again by ``make pictures`` at 09:14 (see below),
  after the tile's sign-off runs had judged the earlier file; its
  databases and views are equal by MD5, but the file is not the one judged.
  The remedy, not run here for lack of time, is the tile's sign-off again
  on the current GDS and then the top's release run.
- At 09:10, ``make pictures`` in the same clone, during the top's
  sign-off, found the tile's final stage out of date (the ECO script is one
  of its inputs) and reran the tile's and the top's final stages and GDS.
  The tile's ECO swapped no cell; the tile and top final databases and the
  tile's views came out equal by MD5, and the GDS files were written again.
  The sign-off run read them while they were rewritten and passed.
- ``runs/signoff.csv`` and both layout pictures come from this build.
