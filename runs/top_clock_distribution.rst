Top clock distribution
======================

The second full pass left the top's ``clk`` to the tree builder, which put
one H-tree over the 570 x 90 um band behind 16 delay buffers that waited for
the tiles' insertion delay, and reached the candidate output registers
through a 330 um chain of wire buffers. A step after the tree then moved 222
port registers and padded the clock gates. The top's setup and hold misses,
the port register skew of 114 ps, the ``clk`` skew of 198 ps, the
``axi_clk`` crossing offset and the 10,254 hold buffers of that pass all came
from it. This record follows the distribution that replaced it (Vavau-TAU
specification, section Clock distribution) from its first probe to the
clock tree stage of the third full pass.

Method
------

``make top-cts-probe`` runs ``clock_spine.tcl``, the tree builder on the
local trees and ``clock_trim.tcl`` on a placed database and reports the
arrival of every local tree's registers at SS with placement parasitics.
``make check-clocks`` then reads the written database at SS and at FF, one
corner a session. The probes below ran on two placed databases: the second
full pass's (``clk`` still on the west edge) and a placement with the pins
of this pass (``clk`` beside ``axi_clk`` on the north edge), both with the
routed tile's views.

Shared chains
-------------

The first version gave each tile column one chain of ``BUFx4`` buffers,
with the column's local tree and its clock gates hung on its nodes. Moving
one load changed the delay of every node it passed, because up to eight gate
clock pins shared a node, and the first trim round missed by up to 67 ps::

    clock trim: col3    230 registers, node  8 to  5, mean 916.9 ps, expected 783.2 ps
    clock trim: round 2 ...
    clock trim: col3    230 registers, node  5 to  4, mean 850.0 ps, expected 799.2 ps

Five gates ended 48 to 75 ps from the target after two rounds and sizing.
Each root, gate and SRAM now has a chain of its own from its tap, so that
one load's move leaves the others alone. Both rounds then agreed, and every
local tree ended within 11 ps of the target after sizing.

``axi_clk``
-----------

With ``axi_clk`` behind a chain of 26 ``BUFx4`` at its port, the crossing
was balanced at SS (+1.7 and -12.7 ps) and off at FF (+61.5 and -76.7 ps):
a chain of small buffers speeds up from SS to FF by more than the ``clk``
paths, which have more of their delay in wire and large buffers::

    clock: FAIL axi_clk to clk         clk registers clocked +61.5 ps against axi_clk ones, limit 30.0
    clock: FAIL clk to axi_clk         axi_clk registers clocked -76.7 ps against clk ones, limit 30.0

``axi_clk`` now takes a trunk of the same buffers beside ``clk``'s and a
chain and local tree like the strip's, and the review of the distribution
found the same fault from its own run (Vavau-TAU design review, R18).

Probe with the pins of this pass
--------------------------------

The trunk from the north edge has 5 buffers in place of 7 from the west
edge, which brought the tiles' pins from 514 to 393 ps and the target from
788 to 667 ps at SS.

========================================== ============== ===============
Figure (placement parasitics)              SS             FF
========================================== ============== ===============
Tile clock pins                            390.9 - 396.5  278.3 - 282.4
Tiles' registers (pins + insertion)        about 667      about 461
``clk`` registers, min - max (mean)        640.4 - 698.4  415.2 - 482.4
                                           (667.5)        (445.9)
``clk`` registers from their mean          -27.1 / +30.9  -30.7 / +36.5
SRAM clock pins                            625.6 - 639.4  412.5 - 419.9
``axi_clk`` registers                      667.3 - 672.5  438.8 - 444.2
Crossing offset, ``axi_clk`` to ``clk``    -12.9          -22.0
Crossing offset, ``clk`` to ``axi_clk``    -0.2           +2.8
Hold endpoints failing before repair       1,744 in all
========================================== ============== ===============

Against the second full pass's tree on the same kind of probe, the
``clk`` registers' spread fell from 168 ps (807 to 975) to 58 ps, and every
register now lies within the port skew bar of 44.55 ps of one mean at both
corners. The latest local tree is the tail registers of column 2, whose
234 registers spread over 58 ps.

Not yet known from the probe: the hold buffers that repair adds, the setup
and hold after routing, and the effect of the clock nets on routing in the
channel between tiles 3 and 4.

The clock check
---------------

``make check-clocks`` now also holds every register of a clock within the
port skew bar of their mean, and the tiles' registers, taken at their pins
plus the middle of the view's insertion delay with the 5% late derate,
within the same bar of the top's mean. On the probe database it read::

    clock: PASS clk spread             registers -27.1 to +30.9 ps from their mean, limit 44.5
    clock: PASS clk tiles              tiles' registers -3.1 to +2.5 ps from the top's mean, limit 44.5
    clock: PASS clk spread             registers -30.7 to +36.4 ps from their mean, limit 44.5
    clock: PASS clk tiles              tiles' registers +13.4 to +17.6 ps from the top's mean, limit 44.5

(SS, then FF), and failed the spread on the same database with a bar of
10 ps.

Hold repair at the clock tree stage
-----------------------------------

The third full pass first ran the clock tree stage with the distribution
alone. Its setup met (+5.3 ps), and hold repair reached +0.4 ps with
6,723 ``BUFx2`` hold buffers after the tree and 7,675 after global routing,
where setup read -8.0 ps. A trace of each hold buffer to the start and end
of its path showed where they went::

    2360 ('reg', 'reg/SI')            scan hops
    1491 ('reg', 'logic,reg/SI')      scan hops sharing a net with logic
     772 ('logic', 'reg/D')
     618 ('port:tower_data', 'logic')
     374 ('port:scan_in', 'logic')

The stitch orders each chain by location, so 1,564 hops along the top's 17
chains joined two local trees, whose clock paths part at their tap and
carry the 5% derate on both chains and trees. The tower inputs pay the
derate on the whole latency against the register nearest the mean.

Two changes followed, both judged on the same placed database by removing
the hold buffers and repairing again at placement parasitics:

========================================== ============ ============
Repair after the tree                      Hold cells   Endpoints
========================================== ============ ============
``BUFx2`` as before                        6,684        3,652
``HB`` delay cells free                    3,319        3,652
chains in local tree order, ``BUFx2``      4,647        2,549
both                                       2,533        2,549
========================================== ============ ============

``scan_reorder.tcl`` now orders each chain by local tree after the tree is
built (1,564 tree changes along the chains fall to 107), and
``hold_cells.tcl`` frees the HB delay cells for the repairs after the tree
and after global routing. The platform bars them with the other
fractional-drive cells to ease congestion, and the top uses under a tenth of
its routing resources.

The clock tree and global routing stages were then run again with both
(3 threads, on the same placed database):

====================================== ================== ==================
Figure                                 before             with both changes
====================================== ================== ==================
Setup after the tree (placement)       +5.3 ps            +5.2 ps
Hold after the tree (placement)        +0.4 ps            +15.0 ps
Hold cells after the tree              6,723              2,558
Setup after global routing             -8.0 ps            +3.6 ps
Hold after global routing              +10.6 ps           +15.0 ps
Hold cells after global routing        7,675              2,859
Cells (all)                            29,665             24,896
Global routing overflow, wire          0, 510,868 um      0, 506,938 um
====================================== ================== ==================

Detailed routing of the first version was stopped in its second iteration
and the pass went on from the second.
