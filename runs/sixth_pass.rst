Sixth full pass
===============

The machine that held the fifth pass's build was replaced, so this pass
built both levels again from an empty build folder, on a fresh checkout.
Its flow files are those of commit 28de0cd; the commits after it up to the
figures below change records and documents only, and the clock report's
print format. It has one change against the fifth pass (commit 1799a06):
the repair after the top's global routing also splits every data net with
more than 48 loads (``TOP_ROUTE_MAX_FANOUT``), for the 24 pins that the
fifth pass left over the slew limit on one placement buffer's net of 76
loads. It also runs the own checks beside the top's sign-off run (commit
28de0cd).

The stages ran with the targets that ``make signoff`` runs: ``make
tile-early-views``, then ``make top-place`` beside ``make signoff
SIGNOFF_JOBS=8``, whose first step built the rest of the tile while the top
was placed, and whose later steps found the top placed.

Stage times
-----------

============================== ========= ====================================
Stage                          Time      Note
============================== ========= ====================================
Tile synthesis                 1.7 min
Tile floorplan                 1.1 min
Tile placement                 about 12  global placement 7.5 min
Tile clock tree                4.8 min
Tile global routing            9.4 min
Tile detailed routing          74 min    8 threads, 0 violations
Tile ECO and final report      about 6   the same single flavor swap as in
                                         the fourth and fifth passes
Tile layout in all             94 min    11:30 to 13:04
Top synthesis to placement     about 12  beside the tile's routing
Top clock tree                 7.6 min   6 threads
============================== ========= ====================================

The tile came out as in the fifth pass: its ECO read setup +3.9 ps at SS and
hold +8.7 ps at FF before its one swap, and the clock leaf step at the top
printed the same line::

    clock leaves: 21 of 447 leaves split into 23 more parts over 30 um; 106 of 470 leaf drivers moved to their registers, the farthest from 60.5 um

The top's tree stage ended, as in the fifth pass, with the flow's worst
slack at +5.27 ps (setup) and +14.86 ps (hold, against its 15 ps margin).
The tile's whole run (13:04 to 13:23, 8 jobs) ended as in the fifth pass,
with the same figures in ``runs/signoff.csv``::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The fanout bound, first try
---------------------------

Global routing took 32 min 17 s and ended with no overflow (8.57% of the
tracks) and the flow's setup at -0.1 ps on one endpoint. Its repair read::

    [INFO RSZ-0034] Found 474 slew violations.
    [INFO RSZ-0035] Found 90 fanout violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0037] Found 827 long wires.
    [INFO RSZ-0039] Resized 160 instances.
    [INFO RSZ-0038] Inserted 1351 buffers in 1099 nets.

but the stage's own report then listed 2,392 pins over the slew limit, the
worst at 449.6 ps against 320, all ``SE`` pins of scan flops::

    u_feeder.half_q[262]$_DFF_P_/SE       320.00  449.62 -129.62 (VIOLATED)

A session on the database traced them: each hangs on a net of 49 pins
driven by a ``BUFx2`` named ``fanout<N>``, which the repair had inserted to
split a scan enable branch (``place9364``, ``BUFx5``, now driving 8 such
buffers) and had not sized. The same repair run a second time on that
database, on the placement estimate, found 119 driver nets over the limit,
resized 67 cells (each such ``BUFx2`` to a ``BUFx4``) and inserted 126
buffers, and left no pin over the limit (2,254 before). Detailed routing had
started on the first database and was stopped after 5 minutes; the repair
after global routing now runs twice (commit df0f624), and the top was built
again from global routing.

CI
--

``.ci/run`` passed on a clean clone of commit 8821047 with an empty home
(``2 passed, 0 failed``, exit status 0) in 29 min 48 s, run at the lowest
priority beside the tile's detailed routing. The functional half ended after
18 min 45 s (the top's mutants 844 s, the tile's 274 s), the flow half after
29 min 47 s.

Global routing with two repair passes
-------------------------------------

The stage took 33 min 29 s. The first pass repeated the first try's figures
and printed ``route repair: pass 1, 2391 pins over the slew limit``; the
second read::

    [INFO RSZ-0034] Found 195 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0037] Found 15 long wires.
    [INFO RSZ-0039] Resized 81 instances.
    [INFO RSZ-0038] Inserted 172 buffers in 205 nets.
    route repair: pass 2, 0 pins over the slew limit

The timing repair then inserted 285 hold buffers for 264 endpoints. The
stage ended with no overflow (8.57% of the tracks), the flow's setup at
+2.0 ps and hold at +14.7 ps (margin 15 ps), and three pins over the slew
limit on the global route's parasitics, which the timing repair and the
placement legalization after the design repair had made:

    _17210_/B                             320.00  368.85  -48.85 (VIOLATED)
    place9093/A                           320.00  368.63  -48.63 (VIOLATED)
    u_event_buffer.head_data_q[475]$_DFF_P_/D  320.00  329.48   -9.48 (VIOLATED)

The first two are loads of one net, ``net9092``, whose ``BUFx5`` at
x = 37.7 um drives three pins out to x = 146.1 um. One net,
``place9159`` (a ``BUFx5`` with 83 loads), stayed over the fanout bound in
both passes, with no slew miss. The flow runs its timing repair after the
design repair inside the stage, so a repair of these would need a design
repair after the timing repair (in the replaced ``repair_timing_helper``);
this pass did not make that change, since it would have cost another
global route, and let the ECO's flavor swaps take what they could.

Detailed routing and the ECO
----------------------------

Detailed routing took 73 min 42 s at 12 threads (24 GB at its peak) and
ended with 0 violations in its fifth iteration (8,608, 778, 428, 6, 0), with
455,422 um of wire and 311,541 vias. The three pins over the slew limit at
global routing were within it once routed and extracted. The ECO's own
extraction read, before and after its 12 flavor swaps (five chain cells
that balance ``clk`` local trees, one ``axi_clk`` chain cell for the
crossing, six cells for hold):

=================== ================== ==================
Figure              Before the swaps   After (own check)
=================== ================== ==================
Setup, SS           +14.2 ps           +13.6 ps
Hold, SS            +2.3 ps            +12.8 ps
Hold, FF            -2.4 ps, 5 ends    -0.2 ps, 1 end
Slew, SS and FF     0 pins over        0 pins over
Capacitance         0 pins over        0 pins over
=================== ================== ==================

Its second hold round found no further cell to make slower. The slew misses
of the fourth and fifth passes are gone: the fanout bound and the second
repair pass split and sized the nets that caused them.

Clock pin slew at TT
--------------------

A session on the final database with the final report's SPEF, with the
typical corner's Liberty loaded alone, measured every register clock pin
(``CLK``)::

    probe: over u_event_buffer.head_data_q[254]$_DFF_P_/CLK 69.2
    probe: over u_event_buffer.head_data_q[36]$_DFF_P_/CLK 65.5
    probe: over u_feeder.tower_data_q[49]$_DFF_P_/CLK 64.0
    probe: 4420 clock pins, 3 over 60 ps, worst 69.2 at u_event_buffer.head_data_q[254]$_DFF_P_/CLK

against 12 pins at up to 110.4 ps in the fourth pass. The worst leaf,
``head_clk_col2_part1``, is one of the split parts: its ``BUFx24`` stands
at x = 159.6 um, at the west edge of SRAM 1, and its three registers lie at
x = 158.3 to 180.8 um and y = 49.1 to 72.6 um, so the net runs past the
SRAM. The other two leaves (7 and 13 pins, 22 um wide) stand beside
SRAM 0. This was a probe, not sign-off's measure.

Own checks
----------

``make checks`` on the final databases (run beside the top's sign-off run,
after its netlists and parasitics were written):

- utilization 52.57% placed, slice containment, SLVT share (tile 15.12%,
  top 5.32%, 14.18% with eight tiles) and the chain trace (tile 20 chains of
  at most 247 flops, top 177 chains of at most 273, every scan flop on a
  chain) pass;
- ``make check-hold`` fails: 2,696 hold cells after the tree and 2,978
  after global routing, against its bar of 1,600;
- ``make check-flat`` fails on setup at SS, -9.8 ps on one tower input,
  and passes hold at SS (+34.2 ps) and at FF (+0.1 ps, an SRAM's write
  data; tile inputs +13.8 ps) and setup at FF (+206.9 ps). The path::

      Startpoint: tower_data[31] (input port clocked by clk)
      Endpoint: u_feeder.tower_data_q[31]$_DFF_P_
       578.3   ^ g_tile[7].u_tile/g_lane[1].u_lane/stage4_ring2_3_q[11]$_DFF_P_/CLK
       400.0  978.3 v input external delay
       117.4 1101.6 v hold12171/Y (HB4xp67_ASAP7_75t_R)
       144.2 1245.7 v hold9753/Y (HB4xp67_ASAP7_75t_R)
              -9.8   slack (VIOLATED)

  In flat timing the input's reference, the register nearest the mean
  arrival, is a register inside tile 7 at 578.3 ps, 20 ps after the top's
  own ``clk`` mean (558.6 ps), while the top's sign-off and the ECO take it
  from the tile's views; the two hold cells that the tower input carries
  for its derated hold check take 262 ps of the 891 ps period. The fourth
  pass's flat setup was +1.7 ps;
- ``make check-clocks`` fails on one verdict at each corner, the spread of
  the ``clk`` registers around their mean::

      FAIL clk spread             registers -32.3 to +56.4 ps from their mean, limit 44.55
      FAIL clk spread             registers -20.8 to +52.9 ps from their mean, limit 44.55

  (SS, then FF); the skew is 88.7 ps at SS and 73.7 ps at FF against 89,
  the tiles' registers lie +3.0 to +13.1 ps (SS) and +15.4 to +25.4 ps (FF)
  from the mean, and the crossings read +0.4 and +5.2 ps (SS), +0.9 and
  -1.9 ps (FF) against 30. The early end moved in from -49.4 ps (fourth
  pass) and the late end out from +48.0 ps. The ECO moved five local trees
  by one flavor swap of a chain cell each (for example chain 1's 133
  registers from +21.2 to +14.3 ps, on its own extraction at SS); which
  registers form the late end was not read in this pass.

The own checks of ``make signoff`` read the netlists and parasitics that the
top's sign-off run writes, in a folder that the run empties at its start. In
this pass they were read after the run had written them (15:59:50, the
top's clock report at 16:01 and flat timing at 16:03), but nothing in the
order made sure of it; the clock report and flat timing are now started
after the top's sign-off run ends.

Sign-off of the top
-------------------

The top's whole run (commit df0f624's flow, started 15:58:58 beside the own
checks, 68 minutes at 8 jobs, 66 of them in DRC) ended::

    SIGNOFF FAIL tau_top (not signed off): 27 passed; failed: rebuilt; open: slack, clocks; not applicable: frozen, antenna, faults, record

- ``slack`` (open): hold -0.18 ps at FF on 1 of 12,288 endpoints, the
  ECO's -0.2 ps, ``u_event_buffer.head_data_q[503]`` into SRAM 3's
  ``wd_in[119]``; setup +13.0 ps at SS.
- ``clocks`` (open): ``slew/func/TT: 69.165 ps (at most 60),
  u_event_buffer.head_data_q[254]$_DFF_P_/CLK; 3 of 4390 pins over``, the
  probe's figures; port skew 40.5 ps against 44.55, latency 531 ps.
- ``electrical`` passes: no slew, capacitance or fanout miss at any
  corner, for the first time at the top.
- ``rebuilt`` failed on the slow Liberty view only: the check ran in the
  run's first two seconds and read the fourth pass's committed view, before
  this pass's views (written by ``make handoff`` just before) were copied
  into ``views/`` at 15:59:00. ``signoff run signoff/tau_top.toml --only
  rebuilt`` on the same build then passed 3 of 3 items (``SIGNOFF PARTIAL``,
  as an ``--only`` run reads). In a whole run from a clean checkout the
  committed views must already be this build's.
- The other 27 checks pass, among them static IR drop (0.69% ``VDD``,
  1.16% ``VSS``, bar 2.5%), LVS, routing, DRC (no marker beyond the 20
  stock-block rules on 263 of 1,311 windows), the gate-level runs (24 of
  24), power (124.96 mW at the workload, typical) and the goals.

``make power-levels`` passed (macro load 115.849 mW, equal to the eight
tiles and five SRAMs). The top's mutants left 8 survivors (3, 10, 26, 29
among all, 96, 98, 103, 105 in control; 86.7% and 80%), each one listed in
the run record Surviving mutants; the tile's left 6, 15 and 92 (93.3% and
95%), 15 being the tile's own copy of the list compare that 26 and 29 change
at the top.

Time of the whole pass
----------------------

From an empty build folder to the last step: 11:07 to 17:07, six hours,
of which 20 minutes went to the stopped first global route and detailed
route. The top's stages from the tree: clock tree 7.6 min, global routing
33.5 min, detailed routing 73.7 min, ECO and final report with GDS about
25 min, ``make handoff`` 3 min, sign-off 68 min beside the own checks (35
min).
