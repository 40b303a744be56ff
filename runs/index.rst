Runs
====

Each row is a flow run that decided something. Timing is at placement, with
ideal clocks and placement parasitics; setup at the slow corner, hold at the
fast corner. No run has reached detailed routing, so there is no DRC count.

===== =============================== ============ ========== ========== ========= ========= ============ =========================
Level Run                             Stage        WNS (ps)   TNS (ps)   Hold (ps) Overflow  Cell area    Record
===== =============================== ============ ========== ========== ========= ========= ============ =========================
tile  4 lanes, 75.6 um wide           placement    +96.5      0          +14.5     0         5,714 um2    lanes.rst
tile  2 lanes, 64.26 um wide          placement                                              4,033 um2    placement.rst
tile  2 lanes, 63.882 um wide         placement    +65.0      0          +14.4     0         4,036 um2    placement.rst
top   tile stand-in views             placement    +8.7       0                              3,517 um2    sram_orientation.rst
top   tile's own views                placement    -129.7     -1,049.0   -12.7               3,622 um2    placement.rst
top   ENABLE copied, pulses registered placement    -17.8      -68.9      -12.7     0         3,536 um2    placement.rst
===== =============================== ============ ========== ========== ========= ========= ============ =========================

The 64.26 um tile was only measured for its utilization (51.39%). Empty
cells were not recorded. Cell areas include taps and exclude macros.
