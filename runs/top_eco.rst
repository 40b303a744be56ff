Top ECO after routing
=====================

In the second full pass the top's hold after routing rested on the repair
after its tree, since repair after global routing was skipped there, and the
routed top missed hold at FF and the slew limit at SS. A scripted ECO stage
was written to repair both on the routed database; its first version, below,
repaired and routed again, and the present one swaps flavors only (section
Third full pass). The ECO runs between the flow's fill step and its final
report, so ``make top-final`` runs ``do-6_1_fill do-6_1_fill.sdc``, then the
ECO through the flow's ``run`` target, then ``do-6_final.sdc do-6_report``.
Its first version was one script, ``flow/top/eco.tcl`` (log ``6_eco.log``);
the present stage is three scripts in ``flow/common`` that the tile's final
stage runs too, ``eco.tcl``, ``eco_apply.tcl`` and ``eco_check.tcl``, each a
session of its own (logs ``6_eco.log``, ``6_eco_apply.log`` and
``6_eco_check.log``; section Routing fault found).

The first version
-----------------

The script works on ``6_1_fill.odb`` and writes its result back under the
same name, so the final report and the GDS read it unchanged. The input is
kept as ``6_1_fill_pre_eco.odb`` (and ``.sdc``). The steps are these:

1. Load the database with both corners' libraries, give M8 and M9 the
   extraction rules' resistance as the final report does, and extract with
   the platform's rules. The SPEF is read once for each corner, since one
   read without a corner left the fast corner's hold a few ps off sign-off's
   on another block.
2. Report, per corner, the worst setup and hold slack, the failing endpoints
   and their total, and the pins over their slew and capacitance limits, as
   ``eco: before ...`` lines. If no hold, slew or capacitance miss is left,
   the database stays as it is and the stage says so.
3. Remove the fill cells, open incremental global routing, run
   ``repair_design``, then ``repair_timing -hold`` with the flow's
   ``HOLD_SLACK_MARGIN`` (15 ps) and ``SETUP_SLACK_MARGIN`` (5 ps) as the
   setup margin that hold buffers must leave. Buffer removal is barred, so
   that every changed net carries a new or resized cell.
4. Lock every cell that kept its master, legalize, and set them back to
   placed, so that only new and resized cells move.
5. Destroy the wires of every net on a new or resized cell, close the
   incremental global routing, clear the guides of all other nets, and route
   in detail with the flow's settings. If the router stops with DRT-1231,
   the nets that it names get their guides back, lose their wires and are
   routed again.
6. Place the fill cells again, connect the supplies, check antennas,
   extract again and report the ``eco: after ...`` lines. The figures of
   both passes go to ``reports/asap7/tau_top/base/6_eco.rpt``.

Repaired nets get no wire parasitics until the second extraction (the tool
warns ``EST-0027 no estimated parasitics``), so the repair sees their loads
as pin capacitance alone. That errs towards more hold buffers and a setup
margin that looks larger than it is.

Trial on the second full pass
-----------------------------

The stage ran on a copy of the second full pass's ``5_route.odb``,
``5_route.sdc`` and the fill step's results, with the routed tile's views, 6
threads. Its own timing before repair agrees with sign-off's on the same
database:

============================ ============== ==============
Figure                       ECO, before    Sign-off (func)
============================ ============== ==============
Setup, SS                    -101.6 ps, 65  -101.6 ps, 64
                             endpoints      endpoints
Hold, SS                     -82.9 ps       -89.6 ps
Setup, FF                    +208.6 ps      +213.5 ps
Hold, FF                     -97.5 ps, 891  -97.5 ps, 918
                             endpoints,     endpoints,
                             17.8 ns        18.4 ns
Slew, SS                     82 pins        82 pins
Slew, FF                     19 pins        19 pins
Capacitance                  0              0
============================ ============== ==============

The flow's SDC leaves ``scan_enable`` free, so shift paths are counted too.

Repair::

    [INFO RSZ-0034] Found 53 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 46 nets.
    [INFO RSZ-0046] Found 1973 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 4653 new and 7 resized cells

Hold repair took the fast corner's total from 17.9 ns to 0.19 ns, with
parasitics as above, and stopped on scan hops into the feeder
(``u_feeder.half_q[48]$_DFF_P_/SI`` at -50.5 ps) where setup leaves no room.
Legalization moved the 4,660 new and resized cells by 0.2 um on average and
33.3 um at most, and 8,789 nets were touched.

============================== =========
Step                           Time
============================== =========
Load                           25 to 29 s
Extraction                     47 to 56 s
Timing before                  13 s
Fill removal                   10 s
``repair_design``              12 s
``repair_timing -hold``        78 s
Legalization                   6 s
Incremental global route       488 s
============================== =========

Global routing had no routes in memory after loading, so closing the
incremental run routed the whole top again (8 minutes, no messages).

Detailed routing
~~~~~~~~~~~~~~~~

The first try left the guides of all nets in place. The router then assigned
tracks for every net (151,273 vertical and 111,762 horizontal wires) over the
existing wires, and its first iteration stood at 289,902 violations at 20% of
the die and 368,945 at 30%. It was stopped there.

A probe on the routed database, with the wires of 21 nets destroyed and the
guides of all other nets cleared, assigned tracks for 123 wires, so that only
those nets were routed. The first iteration still visits the whole die. It
took about 3 minutes for each tenth of it at 6 threads, with 14 to 18 GB of
memory, and stood at 187 violations at half the die after 16 minutes, when
the probe was stopped.

The second try cleared the guides of the 29,037 untouched nets, and track
assignment then took only the touched nets (31,580 vertical and 22,933
horizontal wires). The violations stayed as before::

    Completing 10% with 0 violations.
    elapsed time = 00:03:22, memory = 15949.50 (MB).
    Completing 20% with 288004 violations.
    elapsed time = 00:06:55, memory = 19970.73 (MB).
    Completing 30% with 367184 violations.
    elapsed time = 00:09:34, memory = 19868.88 (MB).

Since the count hardly changed with the guides, the markers come from the
repair itself and not from rerouting the untouched nets. The most likely
cause is the 4,653 new cells, which stand where fill cells stood, under and
beside the untouched nets' M1 to M3 shapes, but the markers were not read
(the router writes its report only at the end). The router's own warnings
name the new repair nets (``net9295``, ``net9309``, ``net9257``) on M2 and
M3. The try was stopped in its first iteration.

Not run
-------

No ECO has completed on this database. The figures after the ECO, the final
report on its result, the antenna check and a comparison with sign-off after
the ECO are therefore missing. Neither the branch that leaves an unchanged
database nor the DRT-1231 retry has been exercised, and ``signoff run`` was
not run. Before the stage can close a top, the router's markers after the
repair must be read. The next step is to route a database in which only a
handful of hold buffers were added. A route of that size costs at least half
an hour at 6 threads, however small the change.

Third full pass
---------------

On the third pass's routed top the stage found one setup miss (-25.5 ps),
one hold miss at FF (-8.1 ps) and 20 slew pins. It repaired them with 6
buffers, one resize and 214 hold buffers, and its detailed routing of the
423 touched nets stood again at 322,803 violations at a fifth of the die,
so it was stopped. The cause was not found in either pass.

The stage now swaps threshold voltage flavors only: ``eco.tcl`` extracts,
times and chooses the swaps, and ``eco_apply.tcl`` makes them on a fresh
read of the routed database, because ``extract_parasitics`` drops the
router's patches from the wires in memory (a first version wrote the
extracted database, and sign-off's routing check then found 19,892
``Min_Area`` markers on M2). On that top it swapped 24 cells::

    eco: after slow setup worst 11.1 ps, 0 endpoints miss, 0.0 ps in all
    eco: after fast hold worst -4.2 ps, 1 endpoints miss, -4.2 ps in all
    eco: after slow slew 6 pins over the limit

Sign-off then read setup +16.2 ps at SS, hold -7.1 ps on the one input at
FF and 6 slew pins (run record Third full pass). A miss that needs a cell
added or resized stays open until incremental routing works on this design.

Incremental routing probe
~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of the third pass's routed database, one ``BUFx2`` was put on a
net by hand: fill removed, legalized, the wires of the two nets destroyed,
then ``global_route -start_incremental`` and ``-end_incremental`` after the
edit, and ``detailed_route`` at 12 threads. Its first iteration stood at 229
violations at 80% of the die after 21 minutes, when the probe's time limit
stopped it. The same router on the unchanged database stood at 94 at 20%.
So incremental routing itself works here, and the 300,000 violations of the
repair ECO come from its own sequence: incremental global routing opened
before the repair, the placement locks, or the cleared guides. Which one was
not found, and the probe did not run to its end.

Routing fault found
-------------------

Both repair runs that met over 300,000 violations had extracted the design in
the same session before they repaired and routed, and the one-buffer probe
that routed normally had not. ``extract_parasitics`` drops the router's
patches from the wires in memory, which is also what cost the first flavor
ECO its ``Min_Area`` patches. A router that starts from patch-less wires
finds markers all over the die.

The ECO now runs in three sessions (``eco.tcl``, ``eco_apply.tcl``,
``eco_check.tcl``). The first extracts, writes the SPEF and chooses the
swaps, the second reads the routed database afresh, makes the swaps, reads
the first session's SPEF for each corner and repairs, and the third
extracts the result. Neither of the first two writes after an extraction.

On the third pass's routed top (scratch folder, 6 threads, with the tile's
synthesis running beside it), the second session repaired with 5 slew
buffers and 4 hold buffers (margin 8 ps), legalized them (at most 27.5 um
moved) and routed 18 nets::

    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 18 nets touched, wires of 9 destroyed
        Completing 10% with 0 violations.
        Completing 20% with 102 violations.
        Completing 100% with 529 violations.
    [INFO DRT-0267] cpu time = 05:03:39, elapsed time = 01:02:13, memory = 20991.04 (MB)

============================ ============================= ===================
Figure                       Repair after an extraction    Repair, fresh read
============================ ============================= ===================
Violations at 20% of the     288,004 (second pass),        102
first iteration              322,803 (third pass)
Violations after the first   not reached                   530
iteration
Memory                       up to 20 GB at 30%            21 GB at the end
============================ ============================= ===================

The router's first iteration still swept the whole die, as its second one
began to (10% in about 7 minutes). In the top's own detailed routing those
two iterations took 24 and 27 minutes at 12 threads, so a repair ECO costs
about as much as a second detailed route. The run was stopped in its second
iteration to free the machine for the tile, so no repaired top has been
routed to the end, filled and checked. The repair is kept, behind
``ECO_REPAIR`` (off by default), and the fourth pass uses the swaps.

Crossing by flavor
~~~~~~~~~~~~~~~~~~

The first session also measures the crossing between ``clk`` and ``axi_clk``
on the extraction, as ``make check-clocks`` does, and swaps the buffers of
the ``axi_clk`` chain to the flavor that moves ``axi_clk`` towards its
partners, one at a time from the chain's end, while the worse offset
shrinks. On the third pass's routed top::

    eco: crossing at SS, clk registers +31.4 ps against axi_clk ones, axi_clk -37.4 ps against clk ones
    eco: crossing with clk_chain_38_10 swapped, +17.4 and -23.4 ps
    eco: crossing with clk_chain_38_9 swapped, +9.6 and -15.7 ps
    eco: crossing with clk_chain_38_8 swapped, +1.9 and -8.0 ps
    eco: crossing with clk_chain_38_7 swapped, -5.9 and -0.2 ps

Its first figures equal ``make check-clocks`` on the same top (+31.2 and
-37.0 ps). A first version read the clock arrivals between its path queries
and crashed in ``sta::Properties::getProperty``, since an arrival query
frees the paths. It now reads the paths' ends first.

Local trees by flavor
~~~~~~~~~~~~~~~~~~~~~

The fourth pass's routed top read the ``clk`` registers -49.4 to +38.9 ps
from their mean at SS, its early end the north strip's tree (run record
Fourth full pass). The first session now balances every ``clk`` local tree
the same way as the crossing: a tree whose registers' mean lies more than
``ECO_TREE_SLACK`` (15 ps) from the mean of all ``clk`` registers gets the
buffers of its own chain swapped from the chain's end while each swap brings
it nearer, and the crossing is balanced after it. On a copy of the fourth
pass's routed top (the ECO's own extraction, not sign-off)::

    eco: tree of chain 35, 50 registers, -18.5 ps from the clk mean, now -7.2 ps
    eco: tree of chain 5, 65 registers, -44.3 ps from the clk mean, now -14.3 ps
    eco: tree of chain 1, 133 registers, +20.4 ps from the clk mean, now +13.7 ps
    eco: tree of chain 19, 64 registers, +20.2 ps from the clk mean, now +13.0 ps
    eco: tree of chain 11, 39 registers, -16.6 ps from the clk mean, now -7.0 ps
    eco: crossing at SS, clk registers +29.2 ps against axi_clk ones, axi_clk -29.3 ps against clk ones
    eco: crossing with clk_chain_36_8 swapped, +0.1 and -0.1 ps
    eco: swapped slow setup worst 19.8 ps, 0 endpoints miss, 0.0 ps in all
    eco: swapped fast hold worst 0.6 ps, 0 endpoints miss, 0.0 ps in all

The strip's tree moved from -44.3 to -14.3 ps with 7 swaps in all, setup and
hold kept their margins, and the crossing came back to within a picosecond
with three ``axi_clk`` swaps. The copy was then taken through the second and
third sessions, and ``make check-clocks`` read it with the third session's
extraction:

======================================== =================== ===================
Figure                                   Signed fourth pass  With the balance
======================================== =================== ===================
``clk`` registers from their mean, SS    -49.4 / +38.9 ps    -31.5 / +38.6 ps
``clk`` registers from their mean, FF    -44.9 / +48.0 ps    -36.4 / +47.9 ps
``clk`` skew, SS and FF (limit 89)       88.3 and 92.9 ps    70.0 and 84.2 ps
Crossings, SS                            +2.0 / +6.9 ps      -0.2 / -0.1 ps
Crossings, FF                            +1.0 / -6.7 ps      +0.4 / -8.5 ps
======================================== =================== ===================

SS now meets every verdict; at FF the late end (+47.9 ps, limit 44.5) stays,
which lies inside the feeder's and event buffer's gated trees and not in one
tree's mean. This was not carried through the final report and sign-off: the
fourth pass's signed figures are from the ECO before it.
