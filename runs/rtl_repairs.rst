RTL repairs after release 1.1
=============================

Three faults in the top's RTL were mended, each with a test of the
project's testbench that failed on the RTL before the mend, and the whole
macro was laid out again from synthesis. This record holds the tests'
results before and after, the first build of the repaired RTL, the ECO
steps that its hold misses asked for, and the build whose views are
delivered.

Faults and tests
----------------

A short event at four lanes whose last band ended on a whole band sent the
median an all-zero flush band 1 cycle after its last complete band. The
median inserted both, 16 values one a cycle, and the readout then waited
for the offsets at its ninth row, 2 cycles past that row's read slot. Every
read slot is used at four lanes, so the next event's last word left 225
cycles after its T. An all-zero band is now one insertion, since a zero
never changes the array, and the ninth row waits for the density instead
of the written offsets: the offsets follow 2 cycles later and still reach
the tiles' pins 2 cycles before that row, which the bench's offset watch
checks at every tile in each RTL run.

The AXI slave carried out a write or a read at the edge after its ready
rose, from valids that it had registered an edge earlier, so a request that
the master withdrew as ``axi_rst_n`` asserted was carried out and answered.
A ``COMMIT`` or ``ERROR`` write accepted while the core reset held the
active set and ``ERROR`` in reset was answered ``OKAY`` and lost. The slave
now needs its valids at the ready edge, and answers ``SLVERR`` to those two
registers while the core reset is active.

=================== ============ ============================== ==============================
Test                Lanes        Before the mend (12e02f5)      After (c9c2cb5 and later)
=================== ============ ============================== ==============================
short_latency       4            FAIL, 8 errors, 225 cycles     PASS, 222 cycles
                                 (16 beats ending at cycle 167,
                                 even phase)
short_latency       2            PASS, 374 cycles               PASS, 374 cycles
core_reset_commit   2 and 4      FAIL, 7 errors (COMMIT at      PASS (SLVERR from edge 3 after
                                 edges 3 to 8 answered OKAY,    the fall to edge 2 after the
                                 reset values used)             rise, OKAY and in force after)
axi_withdraw        2 and 4      FAIL, 8 errors (bvalid and     PASS
                                 rvalid for withdrawn requests,
                                 set Y in force, ERROR cleared)
workload            4            PASS, 217 cycles               PASS, 215 cycles
early               4            FAIL (cases written for 2      FAIL, unchanged
                                 lanes)
=================== ============ ============================== ==============================

The offset watch was seen to fail once: with ``offset_valid`` recorded 7
cycles late in a copy of the watch, the 4-lane ``workload`` and
``malformed`` runs failed on tile 0, and with 6 cycles late they passed with
the offsets exactly 2 cycles after the ninth row.

Sign-off's bench takes at most twelve runs, so ``pileup``, ``ties`` and
``edges`` run there as one run, ``grids``, and ``short_latency``, which can
fail only at four lanes, runs in ``make bench`` and CI alone. With the new
runs, Verilator's coverage build of the bench stopped with a compile error
(a fork's sync variable lost where it split the long initial block); the
cases now load in an initial block of their own. On 8f72c41 sign-off's
lock, design, bench, coverage and mutants checks passed on the top, with
one new survivor in the ninth row's gate (run record Surviving mutants).

First build
-----------

``make signoff`` ran in a clean clone of c9c2cb5 from 19:25 to 21:30 UTC,
with the tile's synthesis and placement already built in its folder from
the same tile inputs (12e02f5). The tile read ``SIGNOFF PASS`` (27 checks).
The top had 1,042 hold cells after its tree and 1,256 after global routing
(``make check-hold`` PASS), but its sign-off read::

    FAIL  slack        34 of 36 items passed, 78 s
        fail hold/func/FF: -0.007896 ns (at least 0), scan_in[3] to u_event_buffer.tail_data_q[252]$_DFF_P_/SI; 2 of 12291 endpoints miss, by 0.008871 ns in all
    FAIL  rebuilt      1 of 3 items passed, 1 s

The second miss was ``tower_data[244]`` into the feeder, about -1 ps. Both
paths had their hold cells and buffers at RVT, the slowest flavor, and
their capture leaf drivers already at SLVT from the ECO's leaf step. The
ECO's own timing read -8.1 ps. ``rebuilt`` failed because the committed
views were release 1.1's. The run was stopped before its timing checks.

ECO on the first build's routed top
-----------------------------------

Two steps were added to the ECO's flavor swaps and run on a copy of the
first build's routed database (the ECO's own extraction, fast corner):

=============================================== =========== ============ =============
Step                                            Fast hold   Misses       Slow setup
=============================================== =========== ============ =============
steps of release 1.1                            -8.1 ps     2            +7.4 ps
tree cells above the leaf driver, three levels  -3.0 ps     1            +8.8 ps
the same up to six levels, chain and branch     -0.5 ps     1            +8.8 ps
buffers included
capture register's flavor (RVT)                 +2.4 ps     0            +8.8 ps
=============================================== =========== ============ =============

Each swap is kept only when the sum of hold shortfalls falls and setup
stays as it was. The final step swapped ``tail_data_q[252]`` to RVT; the
tree steps made ``u_icg_col2`` of the event buffer's tail, three of its tree
buffers, ``clk_chain_26_1`` and ``_2``, ``clk_branch_col2`` and two of its
tree buffers faster, 38 cells in all with the earlier steps. The tile's ECO
found nothing to swap.

Second build
------------

The layout stages of the first build were kept, and the top's final stage
ran again with the steps above (4fc760c). ``make signoff`` of 4c717a1, which
adds the views of that build, then ran from 21:53 to 22:53 UTC in the same
clone, with every layout stage taken from the folder. 13 of its 15 steps
passed. The tile read ``SIGNOFF PASS`` (27). The top read setup +8.8 ps at
SS and hold +3.6 ps at FF, ``rebuilt`` passed, and so did every check but
one::

    SIGNOFF FAIL tau_top (not signed off): 29 passed; failed: goals
        fail power_mw: 125.18 (at most 125.11)

``make checks-timing`` failed twice: flat timing read hold -2.5 ps at FF
from ``scan_in[175]`` into tile 7's lane 1 (SI), with the top's cells of
that path at RVT and sign-off, through the tile's fast view, passing it; and
``make check-scan-enable`` read a settle time of 2.647 ns at SS against the
2 ns first written in the integration notes (1.563 ns at FF; 0.464 and
0.294 ns after an edge), so the notes now ask for 4 ns on either side.

The top's own cells took about 0.08 mW more than in release 1.1, part of
it the SLVT clock cells of the new hold steps, whose internal power is
about 30% above LVT's (BUFx24 at TT in the platform's Liberty). Flavor
swaps for leakage alone saved 0.025 mW at SS on the copy, so the ECO's new
power step takes registers and data cells with 300 ps of setup on every pin
one flavor slower (internal power at RVT is about 8% below LVT's). The hold
step now also counts a tile's clock pin as a leaf, so its tap buffer can be
made faster. On the copy:

=============================================== =========== ============ ==========================
Step                                            Fast hold   Shortfall    Vectorless, SS
                                                            with tile    (internal, leakage)
                                                            inputs' ask
=============================================== =========== ============ ==========================
ECO of 4fc760c                                  +2.4 ps     21.4 ps      36.60 mW, 0.966 mW
with tile clock pins as leaves (taps 7, 4, 6)   +2.5 ps     7.8 ps
and the power step (3,735 cells)                +2.5 ps     7.8 ps       36.30 mW, 0.906 mW
=============================================== =========== ============ ==========================

Third build
-----------

The top's final stage ran again at b981595 (3,775 swaps; the ECO's own
extraction read fast hold +2.5 ps and slow setup +8.8 ps), and its views
were committed as fc8f34a. ``make signoff`` of fc8f34a ran in the same
clone, clean but for the build folder, from 23:13 to 00:08 UTC, every
layout stage taken from the folder. 13 of its 15 steps passed::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tau_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, faults, record
        fail power_mw: 125.14 (at most 125.11)
    flat: FAIL hold at FF             WNS -1.1 ps, TNS -1.1 ps

============================== ================= ================= ==============
Figure                         Release 1.1 build Second build      Third build
                                                 (4c717a1)         (fc8f34a)
============================== ================= ================= ==============
Top setup, SS                  +19.7 ps          +8.8 ps           +8.8 ps
Top hold, FF                   +3.3 ps           +3.6 ps           +2.6 ps
Top power, workload, TT        125.10 mW         125.18 mW         125.14 mW
Top cell area                  4,040.4 um2       4,024.1 um2       4,024.1 um2
Hold cells, tree and GRT       1,129 and 1,322   1,042 and 1,256   1,042 and 1,256
Flat hold at FF, tile inputs   +2.2 ps           -2.5 ps           -1.1 ps
``scan_enable`` settle at SS   not measured      2.647 ns          3.230 ns
============================== ================= ================= ==============

The power step cut 0.04 mW, not the 0.07 mW that the goal needed, and
slowed the ``scan_enable`` tree, whose cells the flow times for hold only.
Every other check of both levels passed, the own checks included, and the
committed views equal the build's. The power goal and the flat hold at FF
are open; no further layout was run.

Route-stage hold at the tile inputs and the power step
-----------------------------------------------------

Sign-off of the third build read +10.4 ps of hold at FF from
``scan_in[175]`` into tile 7 through the tile's fast view, where flat
timing read -1.1 ps. The ECO asks 12 ps more at every tile input, but its
swaps cannot slow a path whose cells are RVT already, and the ECO adds no
cells. The repair after the top's global routing, which adds cells, now asks
the same 12 ps more at the tiles' clock pins, as clock uncertainty taken
off again before the stage writes its SDC (a8e4cfa). It found 222 hold
endpoints where it had found 218, and inserted 127 hold buffers where it
had inserted 123; its worst hold without the extra read +10.1 ps.

The power step had two faults. It compared the timer's worst slack, in
seconds, against a tolerance of 0.05, so no batch was ever undone. And
after some thousand swaps in one session the worst slack that the timer
keeps (``sta::worst_slack_cmd``, ``sta::worst_slack_scene``) read
-1,308.9 ps at SS where ``report_checks`` and the worst paths of each group
read +8.8 ps. The step now reads worst slack from the worst paths, reads
each batch's slack again before it swaps, gives back every cell whose
setup comes below a floor, and undoes a batch that costs worst setup or
hold; the clock tree's dummy loads are made RVT too (77bf338). On a copy
of the third build's routed top, sign-off's power setup (typical corner,
its workload activity, the tiles and SRAMs left out) read the top's own
cells at:

=============================================== =========== ==============
ECO power step                                  Cells       Own cells, TT
                                                slower
=============================================== =========== ==============
none (hold swaps only)                          0           9.124 mW
old step, 300 ps asked (third build)            3,735       9.122 mW
new step, 100 ps asked, floor 50 ps             6,406       9.066 mW
=============================================== =========== ==============

The old step's 300 ps candidates were mostly idle cells, and the hold
step's SLVT clock cells cost about as much as it saved (0.043 mW, with all
19 at LVT). At the top the step now asks 60 ps with a floor of 30 ps.

Fourth build
------------

In the clone of the third build, the top ran again from global routing at
a8e4cfa and its final stage at 77bf338 (the tile's final stage ran again
too, since the ECO script is one of its inputs, and its database came out
equal by MD5, fd5ca37b). The ECO's power step made 7,502 cells slower and
gave 11 back; the ECO's extraction read slow setup +12.7 ps and fast hold
+2.3 ps. ``signoff run --only placement,parasitics,slack,clocks,electrical,
power,goals`` (own ``--out``) on that top read:

- setup +12.7 ps at SS (``tower_data_q[150]`` to ``quad_q[0][46]`` in the
  feeder), hold +2.1 ps at FF (``scan_in[3]`` into ``tail_data_q[252]``),
  outputs +220.7 ps setup and +50.4 ps hold, cell area 4,024.5 um2, every
  electrical and clock item passed;
- power 39.08 mW without the tiles (the tiles' power is taken only in a
  whole run), of which 30.05 mW in the SRAMs and 9.04 mW in the top's own
  cells, 0.09 mW below the third build: with the tiles' 85.97 mW, about
  125.05 mW against the goal of 125.11 (``goals`` itself could not judge
  without the bench figures of a whole run).

On those parasitics ``make check-flat`` passed (FF hold +2.1 ps; tile
inputs +4.2 ps, ``scan_in[156]`` into tile 6; SS setup +4.9 ps) and ``make
check-scan-enable`` read 2.655 ns before an edge at SS (1.562 ns at FF)
against the 4 ns window. ``make check-hold`` read 1,042 and 1,260 hold
cells. The views of this layout were committed as 5962e22.

Build from an empty folder
--------------------------

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone with ``build`` a link
to an empty folder, from 01:43:20 to 04:18:41 UTC. The clone was made at
77bf338 and moved to 5962e22 (the views above, nothing else) at 02:18,
during the tile's routing, before any step read the views. All 15 steps
passed::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tau_top: 30 passed; not applicable: frozen, antenna, faults, record
    signoff: 15 steps passed, 0 failed

Every database of both levels from placement to the final one equals by
MD5 the fourth build's: tile ``3_place`` a5708f7a, ``4_cts`` 9cf1cf9f,
``5_route`` b8530949, ``6_final`` fd5ca37b; top ``3_place`` 5e429539,
``4_cts`` 0c086133, ``5_1_grt`` 12af4d5c, ``5_route`` fa545556,
``6_final`` d490ce41. The hand-off views equal the committed ones byte for
byte. Stage times: tile through its clock tree for the early views 8
minutes, the tile's layout 33 minutes (beside the top's placement, 6), the
top's layout 59 minutes (beside the tile's sign-off, 14), the top's
sign-off 44 minutes beside the layout checks and gate-level runs, the
timing checks 9 minutes.

============================== ================= ================= ==============
Figure                         Third build       Build of 5962e22  Goal or bar
                               (fc8f34a)
============================== ================= ================= ==============
Top setup, SS                  +8.8 ps           +12.7 ps          0
Top hold, FF                   +2.6 ps           +2.1 ps           0
Top outputs, setup and hold    +286.1, +41.4 ps  +220.7, +50.4 ps  0
Top power, workload, TT        125.14 mW         125.05 mW         125.11 mW
Top cell area                  4,024.1 um2       4,024.5 um2       4,187.7 um2
Hold cells, tree and GRT       1,042 and 1,256   1,042 and 1,260   1,600
Top SLVT share                 5.3%              3.8%              25%
Flat hold at FF                -1.1 ps           +2.1 ps           0
Flat hold at FF, tile inputs   -1.1 ps           +4.2 ps           0
``scan_enable`` settle at SS   3.230 ns          2.655 ns          4 ns
Worst data slew, SS            0.308 ns          0.308 ns          0.32 ns
============================== ================= ================= ==============

After the build, at f5c9c71 (records only) and on the same folder, each
with its own ``--out``, 04:21 to 04:55 UTC::

    SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tau_top: 31 passed; not applicable: frozen, antenna, faults

``runs/signoff.csv`` and both layout pictures come from this build.
``.ci/run`` passed on a clean clone of 5962e22 in 1,390 s, at the lowest
priority beside the top's layout.

Unchecked and open
------------------

- ``+test=early`` still fails in the 4-lane build, whose cases the model
  writes for 2 lanes.
- The tile's final database of these builds differs by MD5 from release
  1.1's (8d9b51da), while its placement and clock tree equal it (a5708f7a,
  9cf1cf9f); the difference was not traced.
- The new ECO steps were exercised on two routed tops. The margin they
  left at FF is a few picoseconds: +2.1 ps in sign-off and in flat timing.
- The first four builds ran in one clone whose build folder carried the
  earlier builds' stages; the last ran from an empty folder.
- The 12 ps asked at the tile inputs is the view's optimism measured on
  earlier builds, not derived from the tile's netlist.
