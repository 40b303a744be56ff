Release 1.0
===========

The release build: ``make signoff`` from a clean checkout, then ``signoff
run --release`` on each level. Figures of this record come from these runs
and their logs; the seventh pass's figures are those of the run record
Seventh pass of the top.

The runs
--------

- Checkout: a fresh ``git clone`` of commit a5df041 (the flow files of the
  seventh pass, commit 1b599c3, and ``make signoff``'s new order: the top's
  synthesis, floorplan and placement beside the tile's routing). Its
  ``build`` is a link to an empty folder.
- ``make signoff SIGNOFF_JOBS=8``, 23:47:42 to 04:42:08 UTC, 4 h 54 min.
- Commit 92b4a3d adds the top's abstract and Liberty views that this build
  wrote (``make handoff``, see below). No build stage reads them; the
  checkout was moved to it before the top's release run.
- ``signoff run signoff/tau_tile.toml --release -j 3`` (its own
  ``--out``), 02:46 to 03:21, beside the top's detailed routing, once the
  tile's layout and its sign-off run in ``make signoff`` had ended.
- ``signoff run signoff/tau_top.toml --release -j 5`` (its own ``--out``),
  at 92b4a3d, from 03:45, beside the rest of ``make signoff``.

Steps of ``make signoff`` (its summary's lines; the flow stages' times from
their logs):

=============== ============= ========= ==== ==========================================
Step            Start (UTC)   Time      Exit Notes
=============== ============= ========= ==== ==========================================
tile-early      23:47:42      19:50     0    tile to its clock tree, early views
top-place       00:07:32      13:40     0    beside tile-layout
tile-layout     00:07:32      1:26:44   0    GRT 8:50, DRT 1:08:52 at 8 threads
tile-signoff    01:34:16      14:17     0    SIGNOFF PASS, 26 passed
top-layout      01:34:16      1:58:33   0    CTS 6:31, GRT 29:07, DRT 1:07:15 at 12
handoff         03:32:49      2:12      0
top-signoff     03:35:01      54:43     1    SIGNOFF FAIL, 29 passed, failed: rebuilt
layout-checks   03:35:01      0:27      2    check-hold fails (listed)
views           03:35:28      1:22      0
scan-tile       03:36:50      0:45      0
scan-top        03:37:35      6:26      0
four-state      03:44:01      2:33      0
random-start    03:46:34      5:56      0
timing-checks   04:29:44      12:23     2    check-flat fails setup at SS
power-levels    04:42:08      0:00      0
=============== ============= ========= ==== ==========================================

Verdicts
--------

::

    SIGNOFF PASS tau_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tau_top (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The first two are ``make signoff``'s runs (with ``--record``; the tile's
``lock`` had nothing to compare in a checkout with no locked limits beside
it), the third the tile's release run, where ``lock`` and ``record`` passed.
The top's release run, at 92b4a3d with this build's views, read
``SIGNOFF PASS tau_top: 31 passed`` (last section).

The top's only failing check in ``make signoff`` was ``rebuilt``::

    FAIL  rebuilt      1 of 3 items passed, 1 s
            fail views/tau_top_slow.lib: 1 entries differ from build/handoff/tau_top_slow.lib: (its groups)
            fail views/tau_top_fast.lib: 1 entries differ from build/handoff/tau_top_fast.lib: (its groups)

The committed views were the seventh pass's. The abstract was equal; the
Liberty arcs at the ports differed by up to about 9 ps (the first input's
setup at FF 309.3 against 302.5 ps). The cause is in the next section.

Two builds of the same files differ
-----------------------------------

Stage results of this build against the seventh pass's build folder
(same flow files, same thread counts):

- Tile: the synthesized and floorplanned databases are equal by SHA-1. The
  placed database differs by SHA-1 but holds the same instances, masters,
  locations and net pin counts. After the clock tree, the instances and their
  places are still the same as a set, but in another order in the database:
  the tree stage created ``clkbuf_leaf_4_clk_regs`` and its neighbours in
  another sequence. The routing guides are equal, yet detailed routing
  differed from its first iteration (1,679 against 1,685 violations at 30%)
  and ended at 236,913 um and 332,871 vias (236,891 um and 332,439 before).
  The tile's early views were equal; its final Liberty views differed by a
  few picoseconds (an input's setup arc 100.8 against 104.8 ps at FF).
- Top: floorplan and placement equal by SHA-1 (they read only the early
  views). From the clock tree on, the top read the tile's new views and so
  differs: 2,539 hold cells after the tree, setup -11.1 ps at global route
  (-5.4 before), 452,832 um routed.

Detailed routing follows the order of the database, so a rebuild gives a
slightly different layout and views; the committed top views of a release
can therefore equal only the build they came from. Whether the clock tree's
order can be made fixed was not examined.

Figures
-------

Sign-off figures of ``make signoff``'s runs, the seventh pass's in brackets.

Tile: setup +5.1 ps at SS (+3.9), hold +6.8 ps at FF (+8.7), latency
292 ps, skew 33.4 ps, port skew 21.6 ps, clock pin slew 30.8 ps (31.4),
10.74 mW (10.73), IR drop 0.34%, routed utilization 58.53%, 0 router
violations, 0 DRC markers beyond the stock-block rules, mutants 96.7% and
95% (survivors 6 and 92, as before).

Top:

============================ ========================================== ==========================
Figure                       Release build                              Seventh pass
============================ ========================================== ==========================
Setup (SS)                   +13.9 ps, tower_data[14]                   +18.7 ps, tower_data[62]
Hold (FF)                    +5.0 ps, SRAM 0 write data bit 121         +0.9 ps, tower_data[284]
Output setup / hold          +293.3 ps (SS) / +28.0 ps (FF)             +320.2 / +30.3 ps
Port skew SS, TT, FF         26.4, 30.8, 35.7 ps (limit 44.55)          25.8, 29.0, 36.9 ps
Clock pin slew (TT)          19.6 ps, no pin over 60                    22.9 ps
Static IR drop VDD / VSS     0.70% / 1.18%                              0.70% / 1.16%
Power (workload, TT)         125.06 mW, macros 115.90 mW                125.02 mW
Wire length                  452,832 um, 0 router violations            453,091 um
DRC                          0 beyond stock rules, 280,137 stock        280,180 stock markers
                             markers on 263 of 1,311 windows
LVS                          7 of 7 items                               7 of 7
Mutants                      86.7% and 80%, same 8 survivors            same
Hold cells (make check-hold) 2,539 after the tree, 2,767 after GRT      2,556 and 2,912
ECO after routing            13 flavor swaps, hold at FF +0.6 to        44 swaps, hold +4.1
                             +4.2 ps on its own extraction
============================ ========================================== ==========================

Own checks of ``make signoff``: utilization, SLVT share (tile 15.12%, top
5.40%, whole 14.19%), slice containment, scan chains, views read back,
scan shift at both levels, four-state and random-start runs, the clock
report and the power comparison (0.00%) passed. The clock report: ``clk``
registers -29.6 to +36.0 ps from their mean at SS and -22.2 to +40.7 ps at
FF (skew 65.5 and 62.9 ps), the tiles' registers +5.1 to +19.2 ps (SS) and
+19.1 to +31.9 ps (FF) from it, crossings -1.5 and -0.3 ps (SS), -1.0 and
-7.4 ps (FF).

Two own checks failed:

- ``make check-hold``: 2,539 and 2,767 hold cells against its bar of 1,600,
  as in every pass (``signoff/pending``, row hold_buffers).
- ``make check-flat``: setup at SS -13.2 ps (TNS -23.2 ps); hold +30.3 ps
  at SS and +5.0 ps at FF passed. The worst path is ``tower_data[14]`` into
  the feeder: flat timing took the input's reference from
  ``g_tile[3].u_tile/g_lane[1].u_lane/stage1_tower_q[1][33]``, clocked at
  584.9 ps, while the top's ``clk`` mean is 523 ps and sign-off, which
  times the tile by its views, reads +13.9 ps on the same input. In the
  seventh pass the same gap gave +3.4 ps in flat timing against +18.7 ps
  in sign-off. Listed in ``signoff/pending`` (row flat_setup); not
  attempted.

The top's release run
---------------------

``signoff run signoff/tau_top.toml --release -j 5``, at 92b4a3d, 03:45:52
to 05:05:06 (79 min at 5 cores; the deck took 4,739 s of it)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tau_top: 31 passed; not applicable: frozen, antenna, faults

Every other check passed as in ``make signoff``'s run, with the same
figures. ``levels`` read the tile's release run. ``record`` compared the
figures with ``runs/signoff.csv`` as ``make signoff``'s runs wrote it, the
file committed with this record.

Release 1.0 is therefore commit 92b4a3d: both levels ``SIGNOFF PASS`` under
the release bars on the build of its files from a clean checkout. Of the
project's own checks, ``make check-hold`` and ``make check-flat`` fail and
stay listed in ``signoff/pending``; all others passed.
