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
