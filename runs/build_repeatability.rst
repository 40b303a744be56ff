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
addresses (this reading was wrong: the section The cause, in the scan
stitch below gives the cause that was found); the next stages create objects into those slots, so the clock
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

The cause, in the scan stitch
-----------------------------

The machine was replaced again, and the build folders were lost. A clean
``make signoff`` of 9d27f4d was started in new folders and stopped in the
tile's detailed routing, after its top placement had run; that gave the
inputs for single runs of the top's
global placement stage (``do-3_3_place_gp``, 6 threads, randomization
off, each in a folder of its own):

===== ============================================= ============
Run   Flow and environment                          Result
===== ============================================= ============
b     9d27f4d, inside ``make signoff``              1b843444
e1    9d27f4d, single run                           f64b2a79
e2    9d27f4d, single run, 3,000-character variable 45c053aa
f1    fix below, single run                         a0864de2
f2    fix below, 3,000-character variable           a0864de2
f3    fix below, randomization on                   a0864de2
f4    fix below, randomization on, 1,500 characters a0864de2
===== ============================================= ============

A probe read each database of b, e1 and e2, listed the ids missing below
each table's top id, and then created 60 nets and 60 buffers to see which
slots they took. The missing ids were the same in all three (1,995
instances, 1,995 nets, 7,963 instance pins). The slots taken differed only
in their first 17: instance ids 18,824 to 18,840 and nets 17,975 to
18,151, in another order in each run; after them all three took the same
slots. Seventeen is the top's number of scan chains, and the scan stitch
(``POST_GLOBAL_PLACE_TCL``, run inside the stage) removes one dead
scan-out net and the tie cell that drove it per chain. It took those nets
from ``lsort -unique`` of their object handles. A handle's text holds the
object's memory address, so the order in which the 17 tie cells and nets
were freed, and with it the order in which the next stages reuse their
slots, followed the addresses, which change with the environment, the
folders and address randomization. The earlier reading, an order taken
from addresses in OpenROAD's virtual repair, was wrong.

The fix (commit 3fff9ec) sorts the dead nets by database id before
removing them. Runs f1 to f4 then gave one database, with randomization
on and off and with environments apart. The tile's stitch does the same
for its 20 chains, so the tile's databases change with the fix too: its
global placement gave 674198a2 inside the build below and again in a
single run in another folder, where before it had given one of two
results as folders changed (runs c to h above). The rest of the top's
placement (``3_4`` to ``3_place``) run again in another folder with a
3,000-character variable gave that build's databases (1afe539b,
8da04a97). OpenROAD still runs without randomization
(``scripts/openroad_norandom.sh``), so that an order taken from addresses
that has not been found cannot change a result between runs in one
folder and environment.


The first build with the fix
----------------------------

``make signoff SIGNOFF_JOBS=8`` from a clean clone of 3fff9ec started
19:14:50 UTC. Its tile's sign-off failed one check::

    SIGNOFF FAIL tau_tile (not signed off): 26 passed; failed: electrical
    fail slew/func/FF: 11 pins over; worst g_lane[1].u_lane/_11205_/A2 0.3259 ns (at most 0.32)

SS and TT passed (worst 0.3048 and 0.3057 ns). All 11 pins are loads of
one net, a placement buffer's (``place2243``, BUFx10) with 65 loads over a
15 by 39 um box. The repair after global routing, which had no slew
margin in the tile, had passed it on the global route's parasitics; the
ECO found 13 pins over at FF but its slew step read the violators without
a corner, which gave the slow corner's one pin, and swapped that pin's
two drivers (the buffer among them, to SLVT), after which no faster
flavor was left. With release 1.0's layout the same class had stayed
under the limit; the fix above changed the tile's layout from global
placement on.

Fix (commit 588ca5f): the repair after the tile's global routing takes a
20% slew margin, the top's placement figure, in a hook for that stage
only (``flow/tile/pre_route.tcl``), and the ECO's slew step reads its
violators at each corner and swaps each driver once. On the same input
the global routing stage with the margin found 5 violations and inserted
7 buffers in 4 nets; the buffer's net kept 50 loads in a 6 by 23 um box.
The ECO's step alone, run again on that build's routed tile, swapped the
same two cells: the fast corner listed no other driver.

That build was stopped in the top's global routing. Its folders were
then brought to 588ca5f and ``make signoff`` run again in them (build A
below), which reran the stages whose inputs' content changed; a second
clone of 588ca5f built from empty folders at another path beside it
(build B).

Builds A and B of 588ca5f
-------------------------

Build A: the folders of the first build with the fix (3fff9ec), brought to
588ca5f and ``make signoff SIGNOFF_JOBS=8`` run again from 20:29:30 UTC.
By their content stamps it reran the tile from global routing
(``stamp: inputs of tile-route changed``) and its final stage, and the top
from its clock tree (``stamp: inputs of top-cts changed``, as the tile's
views had changed); its synthesis, floorplans and placements stood.

Build B: ``make signoff SIGNOFF_JOBS=8`` from a clean clone of 588ca5f in
empty folders at another path (``/var/cache/vavau/second`` against
``/var/cache/vavau/A``), started 20:29:30 UTC beside build A, so both ran
on one machine with up to 26 threads on 15 cores. When build A's hand-off
had written the top's views (22:13:52), they were committed as 4a87af3
(``views/`` only, which no build step reads; sign-off's ``rebuilt`` check
compares them) and pulled into build B's clone at 22:13:55, before build
B's hand-off and top sign-off ran.

Results of both builds (MD5, first 8 digits):

========================================= ============ ============
Result                                    Build A      Build B
========================================= ============ ============
tile ``3_3_place_gp``                     674198a2     674198a2
tile ``3_place``                          a5708f7a     a5708f7a
tile ``4_cts``                            9cf1cf9f     9cf1cf9f
tile ``5_1_grt``                          d0e0c596     e8717968
tile ``5_route``                          75413d08     75413d08
tile ``6_final.odb``                      8d9b51da     8d9b51da
tile views (LEF, SS, TT, FF Liberty, SDC) equal        equal
top ``3_3_place_gp``                      a0864de2     a0864de2
top ``3_place``                           8da04a97     8da04a97
top ``4_cts``                             18e46813     18e46813
top ``5_1_grt``                           b4a58993     b277a6f7
top ``5_route``                           4ad06bde     4ad06bde
top ``6_final`` (database, netlist, DEF)  a67831ab,    equal
                                          52e1521e,
                                          9e9ae9d5
========================================= ============ ============

The two global routing databases of each level differ in bytes only:
their logs are equal but for times and paths, and a listing of each
database's instances (name, master, place, orientation, status) and nets
(pins and route guides) is the same in both builds (tile 63,851 lines, top
67,178), as in the builds before (top ``5_1_grt`` 20 bytes longer);
detailed routing then gave equal databases at both levels.

Steps of build B's ``make signoff`` (UTC; 2 h 28 min beside build A):

============== ============== ==== ============================================
Step           Time (UTC)     Exit Result
============== ============== ==== ============================================
tile-early     20:29 to 20:38 0
top-place      20:38 to 20:46 0    beside tile-layout
tile-layout    20:38 to 21:16 0
tile-signoff   21:16 to 21:24 0    ``SIGNOFF PASS tau_tile: 27 passed``
top-layout     21:16 to 22:22 0    detailed routing 33 min 53 s, 12 threads
handoff        22:22 to 22:24 0    views equal to 4a87af3's
top-signoff    22:24 to 22:53 1    ``SIGNOFF FAIL tau_top``: 29 passed;
                                   ``rebuilt``: abstract equal, 0 Liberty
                                   entries differ at SS and FF, and
                                   ``nothing fails under the pending row
                                   tau_top:rebuilt: remove the row``
layout-checks  22:24 to 22:24 2    ``check-hold`` alone: 2,557 and 2,858
views, scan    22:24 to 22:34 0    views, scan-tile, scan-top, four-state,
                                   random-start
timing-checks  22:53 to 22:58 0    clocks; flat SS setup +3.5 ps, hold
                                   +17.2 ps; FF hold +1.3 ps, SRAM inputs
                                   +4.0 ps
power-levels   22:58 to 22:58 0    macro load 115.945 mW, difference 0.00%
============== ============== ==== ============================================

Build B's sign-off figures: tile setup +4.9 ps (SS), hold +8.5 ps (FF),
0 pins over the slew limit (worst 0.2984 ns at FF), IR drop 0.34%; top
setup +4.1 ps (SS, ``tower_data[95]`` into the feeder), hold +1.4 ps (FF,
``tower_data[310]`` into the feeder), port skew 22.4, 29.4 and 36.2 ps at
SS, TT and FF, IR drop 0.69% and 1.16%, power 125.12 mW. Release 1.0's
layout read top setup +13.9 ps and hold +5.0 ps, so the top's margins in
this layout are thinner; the constraints did not change.

The row was removed from ``signoff/pending`` (commit 7870d20), pulled
into build B's clone, and ``make signoff`` run again in its folders from
22:58:00. Every build step was up to date by its stamps and ended within
seconds, and the sign-off steps ran again:

====================== ============== ==== ==================================
Step                   Time (UTC)     Exit Result
====================== ============== ==== ==================================
build steps            22:58 to 22:58 0    up to date
tile-signoff           22:58 to 23:05 0    ``SIGNOFF PASS tau_tile: 27
                                           passed``
handoff                23:05 to 23:07 0    views equal to 4a87af3's again
top-signoff            23:07 to 23:33 0    ``SIGNOFF PASS tau_top: 30
                                           passed; not applicable: frozen,
                                           antenna, faults, record``
layout-checks          23:07 to 23:07 2    ``check-hold`` alone, as above
views, scan            23:07 to 23:16 0
timing-checks          23:33 to 23:38 0    as above
power-levels           23:38 to 23:38 0    as above
====================== ============== ==== ==================================

``runs/signoff.csv`` and both layout pictures come from this run of build
B. A ``make signoff`` from a clean checkout of the commit that holds the
views and the shortened pending list (7870d20) was not run: it would build
from the same inputs as build B, which repeated build A, but that is a
reading of these two builds, not a third build. The same goes for
``signoff run --release``, which was not run on build B. The machine's
``.ci/run`` (``make ci``) on a clean clone of 7870d20 passed in 10 min
49 s on this machine.

What stays open:

- ``make check-hold`` (2,557 hold cells after the tree, 2,858 after
  global routing, against 1,600), in ``signoff/pending`` after three
  attempts.
- The global routing databases repeat in content, not in bytes; detailed
  routing gave equal databases from them in both builds.


A third build on another machine
--------------------------------

``make signoff`` from a clean clone of 31e9c0a, on another machine of the
same kind (15 cores) with the locked limits beside the checkout, ran from
23:55 to 04:21 UTC (4 h 26 min). Its logs and databases are not on this
machine: the figures in this section are those reported from that build,
and were not read here.

- 14 of its 15 steps passed; the step that failed is ``layout-checks``,
  where ``make check-hold`` failed alone, at 2,557 hold cells after the
  tree and 2,858 after global routing (2,435 HB4xp67 and 422 BUFx2 after
  global routing), as in builds A and B.
- ``SIGNOFF PASS tau_tile`` (27 checks) and ``SIGNOFF PASS tau_top`` (30
  checks, ``lock`` and ``rebuilt`` among them), with the same figures as
  build B.
- Every database that this record lists came out equal by MD5 to builds A
  and B: tile ``3_place`` a5708f7a, ``4_cts`` 9cf1cf9f, ``6_final``
  8d9b51da; top ``3_place`` 8da04a97, ``4_cts`` 18e46813, ``5_route``
  4ad06bde, ``6_final`` a67831ab. The tile's global routing database
  equalled build B's; the top's differed in bytes only, as between builds
  A and B.
- The hand-off views equalled the committed ones byte for byte.

So three builds of these files, on two machines and at three paths, gave
the same layout at both levels. The build took almost twice build B's
2 h 28 min there; the machine's load during it is not known here.
