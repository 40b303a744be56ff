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
register now lies within the port skew bar of 44.6 ps of one mean at both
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
