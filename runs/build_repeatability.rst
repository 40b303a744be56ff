Build repeatability
===================

Two builds of the same files, the seventh pass's and release 1.0's, gave
slightly different layouts and views (run record Release 1.0, section Two
builds of the same files differ). That record placed the first difference
at the tile's clock tree. This record traces it further back, with single
flow stages run again on copies of the release 1.0 build's databases, all
at the builds' thread count (``NUM_CORES=8``), and compares the results by
MD5 of the database files.

Where the builds part
---------------------

Tile stage results, release 1.0 build against the seventh pass's build:

==================== ============ ============ ==========================
Stage                Release 1.0  Seventh pass Contents
==================== ============ ============ ==========================
``2_floorplan``      223150b9     223150b9     equal
``3_2_place_iop``    b30c6ee8     b30c6ee8     equal
``3_3_place_gp``     dc0d1df4     b675df60     same instances and places
``3_place``          e32be70e     759f7661     same instances and places
``4_cts``            a8e8dfd4     c612e2c7     same set, other order
==================== ============ ============ ==========================

In ``3_place`` the 28,223 instances have the same masters, places and
orientations in the same order, and the 27,200 nets the same pins; 45 bytes
of the 16.9 MB file differ, in the database's own bookkeeping. The
clock tree stage creates its buffers into that bookkeeping, so after it
the same buffers stand at the same places but in another order (12 lines
of a listing in database order differ), and detailed routing follows
that order.

Single stages again
-------------------

============================== ==================================== ===========
Run                            Input and folders                    Result
============================== ==================================== ===========
a, clock tree                  release ``3_place``; release         a8e8dfd4
                               checkout's sources, own work folder
b, clock tree                  release ``3_place``; working         a8e8dfd4
                               checkout's sources, own work folder
c, d, f, g, global placement   release ``3_2_place_iop``; release   b675df60
                               checkout's sources, own work folders
e, h, global placement         release ``3_2_place_iop``; working   dc0d1df4
                               checkout's sources, own work folders
============================== ==================================== ===========

- The clock tree stage gives the same bytes from the same input, whatever
  the folders (a, b, and the release build itself).
- Global placement gives the same bytes each time it runs with the same
  folders (c, d, f and g; e and h), and one of two results as the folders
  change. The seventh pass's build (working checkout) and the release
  build (release checkout) got the two results, and neither folder pair of
  the single runs matched its build's result, since the work folder
  differed too.
- The stage is the timing-driven global placement, which adds buffers by
  repair and removes some of them again. A result that follows the length
  of the path strings, not the time or the run, fits an order taken from
  memory addresses somewhere in that stage. This was not traced in the
  tool's source.

A whole build at the release build's folders
--------------------------------------------

``make signoff SIGNOFF_JOBS=8`` from a fresh clone of commit b5cff33, put in
the release build's checkout folder with ``build`` linked to the same empty
folder as then (the release build's files moved aside), started 05:57:46
UTC. Stage results against the release build's (MD5, first 8 digits):

========================================= ============ ======================
Result                                    This build   Release 1.0
========================================= ============ ======================
tile ``3_3_place_gp``                     dc0d1df4     dc0d1df4
tile ``3_place``, ``4_cts``               e32be70e,    equal
                                          a8e8dfd4
tile early views (LEF, SS and FF Liberty) equal        
tile ``5_1_grt``                          bf53e611     bf53e611
tile ``5_route``                          cf73a877     cf73a877
tile ``6_final.odb``                      affc9654     affc9654
tile views (LEF, SS, TT and FF Liberty)   equal
tile ``6_final.gds``                      1403a526     ce37dde7
top ``1_synth``, ``2_floorplan``,         ef590925,    equal
``3_place``                               fa2fc507,
                                          5e0e2edf
========================================= ============ ======================

The tile's detailed routing logged the same violation counts at every
step. Its GDS differs from the release build's only in the dates of its
library and structure headers: with the date fields of those 198 records
set to zero by a short Python reading of the records, both files have the
same MD5 (b603234c). The tile's sign-off run in this build read ``SIGNOFF PASS
tau_tile: 27 passed``.

The top's stages of the same build, against the release build's:

========================================= ==================================
Result                                    Against release 1.0
========================================= ==================================
top ``4_cts``                             equal
top ``5_1_grt.odb``                       20 bytes longer; instances, nets,
                                          route guides and log equal
top ``5_route``, ``6_1_fill``,            equal
``6_final`` (database, netlist, DEF)
top ``6_final.spef``                      equal but for its ``*DATE`` line
top ``6_final.gds``                       equal but for its header dates
                                          (ba392d68 with them set to zero)
top abstract, SS and FF Liberty           equal to the committed views
========================================= ==================================

Steps of that ``make signoff`` (UTC): tile-early 05:57:46 to 06:14:46;
top-place to 06:27:46 beside the tile's layout, which ended 07:39:21;
tile-signoff 07:39:21 to 07:55:21, ``SIGNOFF PASS tau_tile: 27 passed``,
beside the top's layout, which ended 09:35:11; handoff to 09:37:29;
top-signoff 09:37:29 to 10:29:09, ``SIGNOFF PASS tau_top: 30 passed``
(``rebuilt`` passed, since the views equal the committed ones). Of the
own checks beside it, ``layout-checks`` exited 2 with ``check-hold``
alone failing (2,539 hold cells after the tree, 2,767 after global
routing, against 1,600); ``views``, ``scan-tile``, ``scan-top``,
``four-state`` and ``random-start`` exited 0. The machine stopped during
``timing-checks``, so that build's clock check, flat timing and power
comparison have no result; the build's files were lost with the machine.

A whole build on another machine
--------------------------------

The machine was then replaced. ``make signoff SIGNOFF_JOBS=8`` from a clean
clone of commit df5f88e (build inputs equal to b5cff33's) in the same
folders started 11:36:34 UTC and ended 13:31:14, 1 h 55 min; steps:

============== ============== ==== ============================================
Step           Time (UTC)     Exit Result
============== ============== ==== ============================================
tile-early     11:36 to 11:44 0
top-place      11:44 to 11:50 0    beside tile-layout
tile-layout    11:44 to 12:15 0
tile-signoff   12:15 to 12:22 0    ``SIGNOFF PASS tau_tile: 27 passed``
top-layout     12:15 to 13:02 0
handoff        13:02 to 13:03 0
top-signoff    13:03 to 13:27 1    ``SIGNOFF FAIL tau_top``: 29 passed,
                                   ``rebuilt`` failed
layout-checks  13:03 to 13:03 2    ``check-hold`` alone: 2,539 after the
                                   tree, 2,767 after global routing
views, scan    13:03 to 13:11 0    views, scan-tile, scan-top, four-state,
                                   random-start
timing-checks  13:27 to 13:31 0    clocks; flat SS setup +5.1 ps, hold
                                   +21.0 ps; FF hold +0.9 ps (``scan_in[175]``
                                   into tile 7), SRAM inputs +4.0 ps
power-levels   13:31 to 13:31 0    macro load 115.903 mW, difference 0.00%
============== ============== ==== ============================================

The tile's stages equal the release build's (``3_3_place_gp`` dc0d1df4,
``4_cts`` a8e8dfd4, ``6_final.odb`` affc9654). The top's placement does
not (``3_place`` 4d08ae99 against 5e0e2edf), and everything after it
differs: sign-off's top figures read setup +20.0 ps and hold +4.0 ps
(release build +13.9 and +5.0), and its SS and FF Liberty views differ
from the committed ones in 156 and 124 entries (port capacitance by up to
0.03 fF, arcs by a few ps), so ``rebuilt`` failed. The abstract is equal.
Commit beb4f2f took this build's Liberty views.

The top's global placement run again
------------------------------------

The top's ``do-3_3_place_gp`` stage was run alone on a copy of that build's
``3_2_place_iop`` database, at its thread count (6), in one work folder:

===== ========================================== ============
Run   Setting                                    MD5
===== ========================================== ============
1     as the flow runs it                        f64b2a79
2     same                                       1b843444
3     a 3,000-character variable added to the    bd0868f9
      environment
4     as run 1                                   1b843444
5     as run 1                                   8362943a
6-8   address randomization off (``setarch -R``) 1b843444 (3)
9     randomization off, another folder of the   1b843444
      same path length
10    randomization off, the 3,000-character     f64b2a79
      variable added
===== ========================================== ============

The logs of runs 2 and 4 are equal line for line but for times, and a
listing of the instances (name, master, place, orientation) and nets
(pins) of runs 3, 4 and 5 is the same in all three (56,323 lines). Runs 4
and 5 differ in 58 bytes, which are the same small values in another
order at a few places of the file: the lists of free slots of the
database's tables. The stage's virtual repair adds buffers and removes
them again, and the order in which it frees them follows their memory
addresses; the next stages create objects into those slots, so the clock
tree and routing then see their objects in another order. With address
randomization off the stage repeats in the same folders and environment;
another environment still gives another database (run 10).

The flow therefore runs OpenROAD through ``scripts/openroad_norandom.sh``
(commit 79bc3bc), which turns randomization off for OpenROAD's process
where the kernel permits it and says so where it does not.

The first build with randomization off
--------------------------------------

``make signoff SIGNOFF_JOBS=8`` from a clean clone of 79bc3bc, in the same
folders, started 15:47:37 UTC and ended 18:04:43 (2 h 17 min):

============== ============== ==== ============================================
Step           Time (UTC)     Exit Result
============== ============== ==== ============================================
tile-early     15:48 to 15:56 0
top-place      15:56 to 16:02 0    beside tile-layout
tile-layout    15:56 to 16:30 0
tile-signoff   16:30 to 16:38 0    ``SIGNOFF PASS tau_tile: 27 passed``
top-layout     16:30 to 17:31 0    detailed routing 28 min 41 s
top-signoff    17:31 to 17:59 1    ``SIGNOFF FAIL tau_top``: 29 passed,
                                   ``rebuilt`` failed; setup +17.7 ps, hold
                                   +5.3 ps
layout-checks  17:31 to 17:31 2    ``check-hold`` alone: 2,539 and 2,767
views, scan    17:31 to 17:42 0    views, scan-tile, scan-top, four-state,
                                   random-start
timing-checks  17:59 to 18:05 0    clocks; flat SS setup +5.1 ps, hold
                                   +20.2 ps; FF hold +0.8 ps, SRAM inputs
                                   +5.3 ps
power-levels   18:05 to 18:05 0    macro load 115.902 mW, difference 0.00%
============== ============== ==== ============================================

Its tile stages equal the release build's again (dc0d1df4, a8e8dfd4,
affc9654). Its top global placement gave a7eea137, unlike the build before
(randomization on), so its top views differ from that build's
(``rebuilt`` failed against them); commit b79bd8d took this build's views.

The top's placement was then run again in the same checkout and build
folders, started the way ``make signoff`` starts its steps (the project's
Makefile with a target that runs ``make top-place`` through ``sh`` with
the same variables), after moving its placement databases aside: its
``3_3_place_gp`` read bd987344, not a7eea137. So through ``make`` the
stage does not yet repeat with randomization off, though the single runs
above (6 to 9) did. The cause of the remaining difference was not found:
the environment that ``make`` gives the stage, which run 10 shows to
matter, and the timing of the stage's threads beside the tile's routing
are the candidates, and neither was tested.

What stays open:

- A clean build does not repeat the top's layout, so sign-off's
  ``rebuilt`` check at the top fails in any build but the one that wrote
  the committed views (``tau_top:rebuilt`` in ``signoff/pending``).
- The order taken from addresses is in OpenROAD's placement stage, which
  the project does not change.
