Tile hold buffers after the clock tree
======================================

The run record Second full pass counts 3,436 hold buffers in the tile's
repair after its clock tree, against 463 in the first pass, and leaves the
cause open. Both passes in fact inserted about as many. The first pass's
figure counts only the last round of its repair.

Cause
-----

``repair_timing`` works through the failing hold endpoints in rounds. When a
round ends with endpoints still under the margin, another one starts, and the
``Buffers`` column of its table and the closing ``RSZ-0032`` line start again
from zero. The first pass's repair never reached its margin, so its log shows
the last round alone.

The first pass's tile was rebuilt from that pass's flow scripts (commit
cbbee0d) on the same synthesized netlist, through floorplan, placement and
the clock tree stage. It repeated the first pass's figures exactly, while its
area column kept growing where the buffer column fell back::

    [INFO RSZ-0046] Found 1902 endpoints with hold violations.
         1190 |       0 |    1766 |            0 |    +3.0% | -27.237 | -1248.978 | config_cone_threshold_1_q[11]$_DFF_P_/SI
         1340 |       0 |      98 |            0 |    +3.3% | -27.237 | -1176.069 | config_cone_threshold_1_q[11]$_DFF_P_/SI
        final |       0 |     463 |            0 |    +5.7% |  -4.006 |  -9.005 | config_cone_threshold_1_q[11]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 463 hold buffers.
    worst slack max -9.84
    worst slack min -4.01

Its ``4_cts.odb`` holds 3,203 ``BUFx2_ASAP7_75t_R`` cells named ``hold*``.
The second pass's repair reached +15.0 ps in one round, so its line counted
every buffer. Of those, 3,295 remain in its ``4_cts.odb``, and global routing's
repair brings the final tile to 3,839. The cell counts in the run record
Second full pass agree with this. The first pass's final tile had only 465
fewer cells than the second's, and 40 of the difference are the new scan port
buffers.

Where the buffers go
--------------------

The second pass's tree was built again on a copy of ``3_place.odb`` with the
flow's settings, and timed as the post-CTS hook times it, with placement
parasitics. The legalized HPWL matched the flow's log (213,060.1 um),
and the hook's repair on it gave the flow's figures exactly (2,007 endpoints,
-40.153 ps at the start, 3,436 buffers, +15.005 ps at the end).

Before repair, these endpoints lay under the 15 ps margin:

============================== =========== =========== =========== ===========
Endpoint                       FF, under   FF, under   SS, under   SS, under
                               15 ps       0 ps        15 ps       0 ps
============================== =========== =========== =========== ===========
``SI`` from a flop (scan hop)  1,132       414         440         265
``D`` from a flop              617         265         291         71
``D`` from a tile input        236         212         225         211
``SI`` from ``scan_in``        20          18          20          20
``SE`` from ``scan_enable``    0           0           2           0
Total                          2,005       909         978         567
============================== =========== =========== =========== ===========

The fast corner drove the repair. Of the 2,007 endpoints, 1,029 miss the
margin only at FF, 976 at both corners (SS is the worse on 161) and 2 only at
SS. For 2,695 of the buffers, the worst endpoint they feed had its worst slack
at FF, and for 567 at SS. Of all the buffers, 1,408 feed only ``SI`` pins,
1,197 only ``D`` pins and 689 both.

The misses between flops sit on clock gate boundaries. At FF, 675 of the 679
flop-to-flop misses run between registers of different clock gates (or a gate
and the free-running branch), although their median skew is under 1 ps. The
clock paths of such a pair part at or above the gates, so the 5% derate acts
on more of the insertion delay than between registers of one gate. Only 4
pairs under one gate miss 0 ps. The input misses are against the 15 ps
minimum input delay, counted from the mean clock arrival.

Constraints and corners
-----------------------

The flow's constraints and sign-off's agree on these checks. With the
functional SDC as committed (``scan_enable`` held at 0), the same census
finds the same endpoints less the two ``SE`` pins (2,005). The scan flop's
Liberty has an unconditional hold arc on ``SI``, so ``SI`` is timed in both
modes. Sign-off's figures on the final tile are the same in ``func`` and
``shift`` (hold +10.3 ps at FF on
``g_lane[1].u_lane/stage2_quad_q[8][5]$_DFF_P_/SI``).

The setup false path on ``scan_enable`` does not change the count. Without
it, the repair on the same tree ended with setup at -10.7 ps on
``u_merge/u_gate_merge/u_icg/SE`` and inserted 3,435 hold buffers, up to
+15.005 ps.

The fast corner alone gives the same fast-corner figures as the two-corner
session (909 endpoints under 0 ps, 2,005 under 15 ps, -33.25 ns against
-33.26 ns of margin TNS). The tile has no generated clock, so the slow corner's
latency does not reach the fast one.

Margin
------

The 15 ps hold margin sets most of the count. Summed over the endpoints at
their worse corner, they lack 11.8 ns of delay against 0 ps but 33.6 ns
against 15 ps, about 10 ps for each ``BUFx2_ASAP7_75t_R``. Repair on the same
tree at other margins gave these counts.

============ ============ ============ =============
Margin (ps)  Endpoints    Buffers      Worst hold
============ ============ ============ =============
0            911          1,349        +0.02 ps
5            1,258        1,988        +5.00 ps
15           2,007        3,436        +15.01 ps
============ ============ ============ =============

About 1,350 buffers serve a real miss at sign-off, where the same checks are
timed. That figure rests on placement parasitics. Sign-off read +10.3 ps on
the final tile against the flow's +15.0 ps after the tree, and flat timing of
the top reads a tile's hold a few picoseconds lower again, so a margin of
5 ps would leave little or nothing at the top.

Fix
---

The count needs no fix in the flow. The post-CTS hook should print the number
of cells named ``hold*`` after repair, and the run records should quote that
line and not ``RSZ-0032``. The first pass's 463 and the comparison built on it
are wrong. Its figure after global routing (348) may be a last round too; it
was not rebuilt. Fewer buffers would need a lower ``HOLD_SLACK_MARGIN`` in
``flow/tile/cts.mk``. A margin of 10 ps might save about 700, but it needs a
whole run of the tile and flat timing of the top to judge.

What was run
------------

Every run used the installed flow at two threads, with the tile's flow
settings and dont-use list.

- The tree on a copy of the second pass's ``3_place.odb``, then hold counts
  per corner under the hook's constraints, the committed functional SDC and
  the fast corner alone.
- The hook's repair on that tree with and without the ``scan_enable`` false
  path, and at margins of 0, 5 and 15 ps.
- The first pass's tile flow (commit cbbee0d, whose figures it reproduced)
  from the second pass's ``1_synth.odb`` through the clock tree stage. The
  RTL and the tile's synthesis settings did not change between the passes.
- A trace of every hold buffer in the second pass's ``4_cts.odb`` to the
  register pins it feeds.

Not run: the first pass's global routing and later stages, any margin
between 5 and 15 ps, and sign-off on any of these databases. The census under
the committed shift SDC is not used, because the flow's clock gate Liberty
passes no edge with ``SE`` held at 1 and leaves the gated registers untimed
(sign-off removes that condition). Early trials that read the constraints
before estimating the wires, or lacked the dont-use list, differ from the flow
and are not counted.
