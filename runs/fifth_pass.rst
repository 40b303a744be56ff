Fifth full pass
===============

This pass reran the top from its clock tree on the tile of the fourth full
pass (its final stage ran again for the ECO script's new setting and gave
the same single flavor swap and the same views), with three changes for the
fourth pass's open items (commit faafe81):

- Clock leaves (``flow/top/clock_leaves.tcl``). All 12 clock pins over
  60 ps at TT hung on leaves of 25 to 57 um. The cause of the worst
  (110.4 ps, ``u_feeder.quad_q[1][11]``) was read from the fourth pass's
  database: its leaf buffer stood at x = 181.96 um, beside the east edge of
  SRAM 1 (162.9 to 179.6 um), while its ten registers lay at x = 143 to
  160 um, west of it. The leaf also held one of the tree builder's dummy
  loads (``clkload31``), and the step that moves leaf drivers to their
  registers skipped every leaf with a load that was not a register. Five
  more of the worst leaves had their buffer at x = 181.96 or 48.0 um, the
  two sides of SRAMs 1 and 0. The step now takes leaves with a dummy load
  (the dummy moves with the driver), moves each driver to the medoid of its
  registers instead of their median (a median can fall inside an SRAM), and
  splits a leaf whose registers span more than 30 um into up to four parts,
  each with a copy of the driver on the same input net.
- Repair after global routing (``flow/top/pre_route.tcl``). Of the 11 data
  pins over 0.32 ns, the worst (0.410 ns, ``u_feeder.tower_data_q[261]``)
  was the end of 196 um of wire driven by a ``BUFx16f`` that the repair had
  put beside the port at x = 4 um, for a register at x = 200 um; the other
  ten were the far loads of one ``BUFx6f`` net with 75 loads over 80 um.
  Both had passed the repair's 20% slew margin on the global route's
  parasitics. The repair now takes a 30% margin and splits every wire over
  120 um.
- ECO hold target. The ECO's own extraction put the worst hold path at
  +0.7 ps after its swaps, and sign-off read -1.1 ps. Hold paths under
  +3 ps now get slower flavors.

Clock tree and global routing
-----------------------------

::

    clock leaves: 21 of 447 leaves split into 23 more parts over 30 um; 106 of 470 leaf drivers moved to their registers, the farthest from 60.5 um

The tree stage took 8 min 40 s at 6 threads and ended with the flow's own
worst slack at +5.3 ps (setup) and +14.9 ps (hold, against its 15 ps
margin). Global routing took 31 min 49 s (pin access 4.5 min, the route
4.5 min, the repair 15 min): the repair found 488 slew misses and 827 wires
over 120 um and added 1,262 buffers in 1,025 nets (276 in 199 nets in the
fourth pass), then 12 setup buffers and hold buffers. It ended with no
overflow (8.57% of the tracks used, at most 15.67% on M6) and the flow's own
setup at -2.1 ps on the global route's parasitics. The repair's tool line::

    [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

Hold cells
----------

``make check-hold`` counted 2,696 hold cells after the tree and 2,974 after
global routing (2,591 and 2,570 ``HB4xp67``), against its bar of 1,600.
``scripts/hold_sources.py`` on the globally routed database shows where
they are (a cell counts under each kind of load it drives):

======================================================= ======
Load of the hold cell                                    Cells
======================================================= ======
logic (see below)                                        1,648
``SI`` of a top register (scan hops)                     1,243
``D`` of ``u_feeder.tower_data_q`` (tower inputs)        175
``D`` of ``u_event_buffer.tail_data_q``                  82
``D`` of AXI registers                                   45
further hold cells (chains)                              71
======================================================= ======

Those that drive logic start at the registers ``u_event_buffer.head_data_q``
(420), ``u_feeder.half_q`` (304) and ``u_event_buffer.tail_data_q`` (201),
and at the ports ``tower_data`` (282) and ``scan_in`` (173). Followed
forward, the first group ends on the SRAMs' write data (``wd_in``, whose
model asks 50 ps of hold at every corner), the second on the event buffer's
head and tail registers, which hang on other local trees, and the ports on
their first registers, whose hold carries the 5% derate on the whole clock
latency. The scan hops pay the flow's 15 ps hold margin on direct ``QN`` to
``SI`` wires. None of these is a fault of the tree; the bar of 1,600 was
set before the SRAM and port costs were counted, and the count stays a
listed miss.

Detailed routing and the ECO
----------------------------

Detailed routing took 63 minutes at 12 threads and ended with 0 violations
in its fourth iteration. On its own extraction the ECO found, before its
swaps, setup at +20.1 ps, hold at FF at -3.5 ps on two ends and 29 pins
over the slew limit at SS. It swapped the flavor of 10 cells (four chain
cells that balance local trees, one in the ``axi_clk`` chain, four for hold
and one for slew) and read setup +12.9 ps and hold at FF +2.6 ps after them.
The tower input's long wire of the fourth pass no longer missed. Still over
0.32 ns at SS and FF were 24 pins, all loads of one net: ``net9144``, driven
by the placement buffer ``place9146`` (``BUFx6f``) with 76 loads spread over
80 um, the worst 0.364 ns at ``_20811_/A``. The placement estimate gives that
pin 0.250 ns, so the repair's 30% margin did not reach it, and no wire on
the net exceeds 120 um. A flavor swap cannot mend it: the net needs to be
split. The repair after global routing now also takes a fanout bound of 48
(``TOP_ROUTE_MAX_FANOUT``); in this pass 169 data nets had more than 32
loads and 75 more than 48.

Not finished
------------

The machine was restarted while the top's final report and GDS were being
written, which ended every run. The top's whole sign-off run, the hand-off
and the own checks of this pass did not run, so its clock slew at TT, its
sign-off hold and its clock report are not known. The tile's whole run of
this pass ended ``SIGNOFF PASS`` (27 checks, setup +3.9 ps, hold +8.7 ps,
10.734 mW). The build folder was lost with the machine; the next full pass
builds both levels again from the checkout.
