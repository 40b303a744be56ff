Seventh pass of the top
=======================

The sixth full pass left the top with two sign-off items open: hold at FF
on one SRAM write data pin and clock pin slew at TT on three registers, and
three own checks failing. This pass reads their causes on the sixth pass's
routed database and builds the top again from its clock tree, on the same
build folder (the tile, its views and the top's placement are the sixth
pass's, unchanged).

Causes read on the sixth pass's routed top
------------------------------------------

Sessions on the final database with sign-off's parasitics, one corner
loaded at a time.

The late end of the clk spread (+56.4 ps at SS in ``make check-clocks``) is
one register, ``u_event_buffer.head_data_q[254]``, the same one that read
69.2 ps of clock pin slew at TT. Its leaf, ``head_clk_col2_part1``, held
three registers, too few for the leaf split: one west of SRAM 1 and two
east of it, with its ``BUFx24`` at the SRAM's west edge. The next latest
register stood at +35.0 ps::

    56.1 u_event_buffer.head_data_q[254]$_DFF_P_/CLK | clkbuf_4_11__f_u_event_buffer.head_clk_col2_part1(592) < clkbuf_3_5_0_u_event_buffer.head_clk_col2(518) < ...
    35.0 u_event_buffer.tail_data_q[147]$_DFF_P_/CLK | clkbuf_leaf_18_u_event_buffer.tail_clk_col2(593) < ...

The hold miss at FF is SRAM 3's write data. The clock trim hangs each SRAM
on the chain node nearest to its goal (40 ps ahead of the registers that
drive it), and one chain step is 23 to 26 ps at SS, so the clock can land
up to half a step after the goal. The tree stage's lines::

    clock trim: u_event_buffer.g_sram\[3\].u_sram.u_macro on a col5 chain, node 7, clock 615.2 ps against 603.4 ps from 138 input registers

SRAM 3 came 11.8 ps after its goal, a lead of 28 ps. Per SRAM, the worst
slack at its inputs on the routed top:

=========== ============== ============== ====================== =====================
SRAM        Lead at the    Write data     Write data hold at FF  Setup into any input
            tree (ps, SS)  hold at SS                            at SS
=========== ============== ============== ====================== =====================
0           44.0           +58.3          +3.9                   +379.6
1           41.0           +67.1          +15.2                  +443.6
2           34.4           +56.0          +8.5                   +479.1
3           28.2           +43.2          -0.2                   +398.6
4           34.2           +86.7          +34.2                  +312.7
=========== ============== ============== ====================== =====================

Hold from SRAM 0's read data into its registers was +161.6 ps at SS and
+166.5 ps at FF (the session stopped before the other four SRAMs). A wider
lead therefore costs neither the inputs' setup nor the outputs' hold.

Changes
-------

- ``clock_leaves.tcl`` first splits every leaf by the macros: registers on
  the two sides of an SRAM (or a tile) whose rows they share go to parts of
  their own, however few they are. The split by span follows within each
  side.
- Each part of a split leaf is kept at the arrival that its leaf had before
  the split: a part that comes more than half a step early gets
  ``BUFx4`` cells ahead of its driver (``TOP_LEAF_STEP``, 30 ps a cell, in
  up to three rounds).
- ``clock_trim.tcl`` takes the node before the nearest when the nearest
  would clock the SRAM after its goal, then sizes each SRAM's clock driver
  from ``TOP_ROOT_SIZES`` to come nearest to the goal without passing it.
- ``TOP_SRAM_CLOCK_LEAD`` is 60 ps (40 before).

The clock tree
--------------

The first tree with the split by macros (the tree builder's result is
the same as the sixth pass's) printed::

    clock leaves: 42 of 447 leaves split into 43 more parts over 30 um or across a macro (33 across); 132 of 490 leaf drivers moved to their registers, the farthest from 46.8 um

and a session on it (SS, placement parasitics) found the clk registers
-62.7 to +21.7 ps from their mean. The early end was four registers of
``u_row_bus.row_clk_col2`` west of SRAM 1, on their own part: the leaf's
16 siblings are ``BUFx24`` cells on one net of the local tree's root and
saw 120 to 183 ps of input slew there, the part's driver 51 ps. The same
four registers read -60.5 ps on the sixth pass's tree (they then shared a
driver with two registers 41 um away), and the routed sixth pass had them
inside -32.3 ps, so the placement estimate overstates this end. That tree
was not routed; the delay cells ahead of early parts were added and the
tree built again::

    clock leaves: round 1, 85 parts, farthest 45.5 ps from their leaf's arrival, 2 delay cells added
    clock leaves: round 2, 85 parts, farthest 26.6 ps from their leaf's arrival, 0 delay cells added
    clock trim: u_event_buffer.g_sram\[3\].u_sram.u_macro on a col5 chain, node 5, clock 563.9 ps against 583.7 ps from 138 input registers
    clock trim: u_event_buffer.g_sram\[3\].u_sram.u_macro        BUFx8_ASAP7_75t_L        9.9 ps ahead of its goal

The other four SRAMs ended 0.5 to 3.6 ps ahead of their goals. The same
session on both trees (SS, placement parasitics):

=============================== ================ ================
Figure                          Sixth pass tree  Seventh pass tree
=============================== ================ ================
clk registers from their mean   -60.5 to +22.5   -38.3 to +21.7
Write data hold, SRAM 0 to 4    +71.6, +56.0,    +62.0, +63.3,
(ps, SS)                        +60.3, +47.2,    +62.4, +69.0,
                                +104.0           +137.1
Flow's worst setup, hold        +5.20, +19.57    +5.11, +22.87
Hold cells of the last repair   not read         426
=============================== ================ ================

Global routing
--------------

The stage took 33 min 26 s (6 threads), as in the sixth pass. Its two
repair passes read as there (``route repair: pass 1, 2391 pins over the
slew limit``, ``pass 2, 0 pins``), and the timing repair after them found
170 setup and 295 hold endpoints and inserted 360 hold buffers. The stage
ended with no overflow (8.54% of the tracks), no slew or capacitance
miss, no hold miss, and the flow's setup at -5.38 ps (TNS -17.2 ps) on
``u_feeder.timeout_q`` into ``u_event_buffer.head_data_q[449]``, a path of
wire buffers across the band. Detailed routing was started on it: in the
sixth pass routing and extraction took setup from +2.0 ps at global
routing to +13.6 ps.

``scripts/hold_sources.py`` on the database counts 2,912 hold cells. By
what they drive: 1,451 drive logic, whose chains start at the feeder's
``half_q`` registers (305), the ``tower_data`` ports (286), the event
buffer's ``tail_data_q`` (221) and ``head_data_q`` (166) registers and the
``scan_in`` ports (173); 1,245 drive the ``SI`` pin of a scan flop (301 in
the row bus, 441 in the event buffer's head and tail registers), and 307
a ``D`` pin (175 of them the feeder's ``tower_data_q``). A cell with loads
of several kinds counts under each. Against the
sixth pass's tree (2,696 after the tree, 2,978 after global routing),
``make check-hold``'s script counts 2,556 after this tree.

Detailed routing and the ECO
----------------------------

Detailed routing took 72 min 56 s at 12 threads (24.6 GB at its peak) and
ended with 0 violations in its fourth iteration (8,280, 656, 354, 0), with
453,091 um of wire and 309,967 vias. The ECO's own extraction read:

=================== ================== ==================
Figure              Before the swaps   After (own check)
=================== ================== ==================
Setup, SS           +13.6 ps           +13.6 ps
Hold, SS            +5.0 ps            +17.9 ps
Hold, FF            -1.4 ps, 2 ends    +4.1 ps
Slew, SS and FF     0 pins over        0 pins over
Capacitance         0 pins over        0 pins over
=================== ================== ==================

It swapped 34 cells between flavors, no cell added and no wire changed: 25
chain cells to balance the ``clk`` local trees, 6 ``axi_clk`` chain cells
for the crossing and 3 cells for hold. On the routed parasitics 16 local
trees stood more than 15 ps (``ECO_TREE_SLACK``) from the ``clk``
registers' mean, against five in the sixth pass, the farthest at -55.9 ps
(chain 5, 65 registers, now -9.7 ps) and -35.9 ps (chain 35, now -9.3 ps),
and the ``axi_clk`` registers 52 to 59 ps early against their ``clk``
partners across the two crossings (after six swaps -0.2 and -6.4 ps)::

    eco: tree of chain 5, 65 registers, -55.9 ps from the clk mean, now -9.7 ps
    eco: crossing at SS, clk registers +52.3 ps against axi_clk ones, axi_clk -58.8 ps against clk ones
    eco: crossing with clk_chain_36_5 swapped, -0.2 and -6.4 ps

The trim places each tree on placement parasitics, and the routed tree
moved further from them in this pass than in the sixth; which wires moved
the trees was not read. The layout from the start of detailed routing to
the GDS took 90 minutes (18:36 to 20:06).

The clock report on the routed top
----------------------------------

The first whole sign-off run on this database (the ECO's 34 swaps) passed
``slack`` and ``clocks`` and reported only that nothing failed under their
two pending rows any more; those rows were removed and the run stopped.
``make check-clocks`` on it, with sign-off's extraction, read::

    clock: FAIL clk spread             registers -26.4 to +51.9 ps from their mean, limit 44.55
    clock: FAIL clk skew               89.6 ps at registers, limit 89.0
    clock: FAIL clk spread             registers -44.4 to +45.2 ps from their mean, limit 44.55

(SS, then FF). A session at SS found the late end to be the four row bus
registers for which the clock leaf step had put two delay cells ahead of
their part, at +52.2 ps; the next were seven leaves of
``u_event_buffer.tail_clk_col2`` at +31 to +35 ps::

    52.2 u_row_bus.row_q[163]$_SDFF_PP0_/CLK clkbuf_4_8_0_u_row_bus.row_clk_col2_part1(651) clkbuf_4_8_0_u_row_bus.row_clk_col2_part1_delay2(625)

The placement parasitics had put that part 45.5 ps ahead of its leaf and
63 ps ahead of the mean; routed, without the two cells it would have stood
near the mean. The placement estimate is no ground for delay cells on a
single leaf, and the step is kept only because removing it needs the top
built again from its clock tree.

Single leaves in the ECO
------------------------

The ECO now also balances single leaves (commit of this pass,
``flow/common/eco.tcl``): a clock net that drives registers only, whose
registers' mean lies more than 30 ps (``ECO_LEAF_SLACK``) from the ``clk``
registers' mean at SS, gets its driver and the buffers above it that feed
it alone swapped between flavors, from the driver up, while each swap
brings it nearer. Like the other swaps it changes no wire. On a copy of
this pass's routed database it read::

    eco: leaf clknet_leaf_17_u_event_buffer.tail_clk_col2, 12 registers, +34.2 ps from the clk mean, now +22.5 ps
    eco: leaf clknet_4_8_0_u_row_bus.row_clk_col2_part1, 4 registers, +51.8 ps from the clk mean, now +33.9 ps
    eco: 10 leaf cells swapped to balance single clk leaves

and ``make check-clocks`` on that copy passed: the ``clk`` registers
-26.2 to +34.2 ps from their mean at SS (skew 60.4 ps) and -44.3 to
+41.1 ps at FF (skew 85.4 ps), the ECO's setup and hold unchanged. A slack
of 25 ps moved 15 leaf cells and left the FF spread at -44.3 to +41.6 ps;
30 was kept. The early end at FF lies 0.25 ps inside the limit.

The tile's ECO runs the same script; its stage ran again with it, swapped
no leaf cell (``eco: 0 leaf cells swapped``, the same single swap as
before) and gave a database and views of the same content (SHA-1 of
``6_final.odb`` and of every view unchanged), so the tile's sign-off of the
sixth pass stands.

Sign-off of the top
-------------------

The layout stage ran again from the ECO (20:48 to 21:15, the tile's final
stage first, see above), ``make handoff`` wrote the views (committed before
the run), and the top's whole run (21:18 to 22:24, 8 jobs, DRC 55 minutes)
ended::

    SIGNOFF FAIL tau_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

``levels`` failed with ``tau_tile: no run of its own has judged this GDS``:
the tile's final stage had written its GDS again, with the same database,
after the tile's own run of the sixth pass. The same lack left the tiles'
power out of the top's figure (39.15 mW, the five SRAMs and the top's own
cells), and ``make power-levels`` failed on it (macro load 29.984 mW
against 115.852 mW). Every other check passed:

- ``slack``: setup +18.7 ps at SS (``tower_data[62]`` into the feeder),
  hold +0.9 ps at FF (``tower_data[284]`` into the feeder), output setup
  +320.2 ps at SS (``cand_data[10]``), output hold +30.3 ps at FF; the
  SRAMs' write data no longer limits hold.
- ``clocks``: clock pin slew at TT 22.9 ps at worst, 0 of 4,390 pins over
  60 ps (69.2 ps on 3 pins in the sixth pass); port skew of ``clk`` 25.8 ps
  (SS), 29.0 ps (TT) and 36.9 ps (FF) against 44.55, latency 559 ps at SS.
- ``electrical``: no slew or capacitance miss at any corner (worst slew
  0.276 ns at SS against 0.32).
- ``ir``: 0.69% on ``VDD``, 1.16% on ``VSS`` (bar 2.5%).
- ``drc``: no marker beyond the 20 stock-block rules (280,180 markers there
  not judged), 258 rules on 263 of the die's 1,311 windows; ``lvs`` 7 of 7.
- ``gatesim`` 24 of 24, ``mutants``, ``bench``, ``coverage``, ``rebuilt``
  (3 of 3, the views of this build) and the goals.

The tile's whole run was repeated on its rewritten GDS (22:25 to 22:36,
14 jobs) and ended as in the sixth pass, with no row of the tile's in
``runs/signoff.csv`` changed::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top's whole run was started again after it.

Own checks
----------

On the same databases, beside and after the run:

- ``make check-clocks`` passes at both levels and both corners: the top's
  ``clk`` registers -26.2 to +34.2 ps from their mean at SS (skew 60.4 ps)
  and -44.3 to +41.1 ps at FF (skew 85.4 ps), the tiles' registers -16.3
  to +16.2 ps (SS) and +1.8 to +28.6 ps (FF) from it, the crossings -0.3
  and -6.4 ps (SS) and +5.7 and -19.9 ps (FF) against 30.
- ``make check-flat`` passes: setup +3.4 ps and hold +22.8 ps at SS, hold
  +5.7 ps at FF (the SRAMs' inputs +5.7 ps, the tiles' row inputs
  +17.1 ps).
- ``make check-views``, the scan shift through all 177 chains, the
  four-state run and the four random-start runs pass; utilization, SLVT
  (top 5.23%, whole macro 14.17%), slices and the chain trace pass.
- ``make check-hold`` fails: 2,556 hold cells after the tree and 2,912
  after global routing, against 1,600.
- A probe at TT on the final database (all clock pins, clock gates
  included) found none over 60 ps, the worst 51.8 ps at the ``axi_clk``
  gate's pin.

The top's whole run again
-------------------------

The top's whole run, repeated after the tile's (22:40 to 23:18, 14 jobs,
DRC 38 minutes), ended::

    SIGNOFF PASS tau_top: 30 passed; not applicable: frozen, antenna, faults, record

with the figures of the first run, and now the tiles counted: power
125.02 mW at the workload (typical), of which 115.85 mW in the eight tiles
and five SRAMs; IR drop 0.70% on ``VDD`` and 1.16% on ``VSS``. ``make
power-levels`` passed (macro load 115.852 mW against 115.852 mW).
