Top power grid and edge rows
============================

The second full pass left the top's static drop over its 2.5% share on both
rails, and its final stage had to delete rows beside tile 7 that no strap fed.
This record splits the drop over the parts of the grid, gives the new grid and
edge margin, and compares both grids on the second pass's placement.

Static drop
-----------

Sign-off read the worst drop in the logic band beside SRAM 1::

    Net              : VDD
    Worstcase IR drop: 2.05e-02 V
    Percentage drop  : 2.93 %

VSS read 3.00% (21.0 mV) at x 161.7, y 67.0 um, in the last rows west of SRAM
1's halo. The worst VDD pins lie east of it, at x 181.6 to 185.8 um.

Where the drop is taken
~~~~~~~~~~~~~~~~~~~~~~~

The drop script of that sign-off run was rerun on a copy of its final
database, with the same instance power and bump points, once for each part
of the grid with that part's layers and cuts set to a negligible resistance.
The drop that a part removes is its share of the worst path. The shares add
up to within 0.05% of the whole.

============================== ================== ============ ==========
Part made ideal                Layers             Worst VDD    Share
============================== ================== ============ ==========
none                                              2.93%
rails                          M1, V1, M2         2.39%        0.54% (3.8 mV)
via stacks from M2 to M6       V2 to V6, M3 to M6 2.34%        0.59% (4.1 mV)
M7 straps and their cuts to M8 M7, V7             2.02%        0.91% (6.4 mV)
mesh                           V8, M8, M9         1.99%        0.94% (6.6 mV)
M9 alone                       M9                 2.04%        0.89% (6.2 mV)
============================== ================== ============ ==========

No single part is at fault. Most of the mesh's share is M9, whose 1.6 um
straps (0.25 ohm/um at sign-off's 0.401 ohm a square) carry each pad's
current up to about 30 um along one strap, because a 16 um pad covered one
strap of its net at the 21.6 um pitch. M7 runs 10.8 um between M8 crossings of its net. The
rails and stacks peak at the SRAMs' sides, where the rows end in the halo
and each rail is fed from one M7 strap only, up to 9.8 um away (VSS strap at
x 153.5 um, halo at 162.7 um on the west side of SRAM 1, VDD strap at 191.3 um
on its east side).

Fix
~~~

M8 and M9 carry no signals, so both are now drawn at the kit's 2 um maximum
width on a 5.4 um pitch for each net (0.7 um apart), and every pad covers
three straps of its net. The M8 straps of each net are now 5.4 um apart
along M7. The M7 straps of each net are 5.4 um apart instead of 10.8 um, so
a rail reaches a via stack within about 5 um at an SRAM's edge as well, and
they are 0.288 um wide instead of 0.544 um. Under a 0.288 um strap each stack
is one cut wide. Below the tiles, the stacks then take 8.6 um of M3 columns
in all, against 41.9 um for the second pass's grid and 80.7 um for 0.544 um
straps at the 5.4 um pitch. M7 carried 8.5 mm of the top's 466 mm of signal
wire in the second pass. M3 to M6 outside the SRAMs get no straps. The bump
pattern and the cut pitches of V6 and V8 are unchanged.

Before and after
~~~~~~~~~~~~~~~~

Each grid was built by ``pdngen`` on a copy of the second pass's final
database, after its old grid was removed, and the bump points were written
again by ``scripts/bump_sources.py``. The old grid built this way gave the
sign-off figures exactly. Where the old floorplan's edge rows beside tile 7
were unfed, they were cleared as its final stage did before the run.

========================== ============ ============ ============ ============
Grid                       M7           M8, M9       VDD          VSS
========================== ============ ============ ============ ============
second pass                0.544 / 10.8 1.6 / 21.6   2.93% (20.5) 3.00% (21.0)
M8 and M9 only             0.544 / 10.8 2.0 / 10.8   2.25%        not run
M8 and M9 only             0.544 / 10.8 2.0 / 5.4    1.97%        2.21%
wide M7 at half pitch      0.544 / 5.4  2.0 / 5.4    0.98% (6.9)  0.95% (6.7)
new grid                   0.288 / 5.4  2.0 / 5.4    1.22% (8.6)  1.25% (8.8)
========================== ============ ============ ============ ============

Widths and pitches are in um (pitch for each net), drops in mV in
parentheses. The new grid's worst VSS pin is still west of SRAM 1 (x 161.7,
y 67.0 um), and its worst VDD pin is in the channel between tiles 3 and 4.
With the tile's 0.30%, it gives about 1.55% per rail against the 3% of the
specification.

Edge rows
---------

The edge margin of 2.16 um, less the core inset of 0.54 um and the row halo
of 1.08 um, left rows 0.54 um wide beside tile 0 and tile 7 (956 row pieces
in the final database). The margin is now 1.296 um, three steps of the
0.432 um grid, which is less than the inset and the halo together, so no row
is made there. The tile pitch stays 71.712 um (166 steps) and the channels
7.83 um. The die is 568.458 x 227.070 um. The macro placement now stops
with an error if an outer tile leaves a row narrower than 5.4 um, and the
final stage no longer deletes rows.

A floorplan built from the second pass's synthesis with these settings and
the new grid has its tiles at x 1.296 + 71.712 t um and its SRAMs at 49.680,
162.864, 276.048, 389.232 and 502.416 um, and no row narrower than 5.4 um
(5,275 rows). ``pdngen`` gave no warning there, and the bump script found 42
pads of each net with 15 points each.

Not run
-------

- Placement, routing and sign-off with the new floorplan and grid. The
  figures above are on the second pass's placement and bump pattern.
- DRC of the new M7, M8 and M9 straps and of their V7 and V8 arrays.
- Global routing with the new M7 straps. Twice as many via stacks cross M4
  and M6 in the band, though each is narrower.
- ``check_power_grid`` on the floorplan database, which also reports the
  cells that are not yet placed, so it fails with both grids.
