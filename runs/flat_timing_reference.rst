Flat timing against the port registers
======================================

``make check-flat`` of the release 1.0 build failed setup at SS on a tower
input. This record gives the diagnosis, the change to the check, and its
runs on the release 1.0 build's netlists and parasitics (the folder that
``make signoff`` wrote for the run record Release 1.0).

The miss
--------

Flat timing of the top with its eight tiles, SS, release 1.0 build::

    flat: setup WNS -13.2 ps, TNS -23.2 ps
    Startpoint: tower_data[14] (input port clocked by clk)
     44.7  584.0 ^ g_tile[3].u_tile/clkbuf_leaf_9_g_lane[1].u_lane/stage1_clk/Y (BUFx24_ASAP7_75t_L)
      0.9  584.9 ^ g_tile[3].u_tile/g_lane[1].u_lane/stage1_tower_q[1][33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    400.0  984.9 v input external delay
            -13.2   slack (VIOLATED)

Sign-off reads +13.9 ps on the same input, with the same capture register
and the same data path.

Diagnosis
---------

The input delay counts from the reference register that the SDC's
``at_mean_arrival clk`` returns: the register nearest the mean clock arrival
over the registers of the netlist that the SDC is read on, hardened blocks
left out. Sign-off reads the top with the tiles as blocks, so the mean is the
top's own, 523.0 ps at SS, and the reference is
``u_event_buffer.tail_data_q[9]``. The flat session reads the tiles' netlists
too: their registers, later than the top's by the tiles' own trees, join the
mean, and the reference became a register inside tile 3, whose late arrival
is 584.9 ps against 558.1 ps for sign-off's reference. The tower inputs were
therefore timed against an edge 26.8 ps later than the one that sign-off and
the views use.

The Vavau-TAU specification (section Clocks) counts the port budgets from
the mean clock arrival at the port registers, which are the top's registers;
no tile register connects to a top port. The flat check had timed the
inputs and outputs against another budget than the specification's, so its
setup figure did not compare the flat netlist with sign-off.

The change
----------

``make check-flat`` now runs a first session for each corner,
``scripts/flat_reference.tcl``, that reads the top as sign-off does (its
routed database, sign-off's parasitics, the tiles and SRAMs by their Liberty
views), lets ``at_mean_arrival`` pick each clock's reference register there,
and writes a copy of the SDC in which each ``at_mean_arrival`` call names
that register. The flat session reads the copy, and stops if the copy still
calls ``at_mean_arrival``, names no reference, or names a pin that is not
one register pin outside the tiles. Everything else in the SDC and in the
verdicts is unchanged.

The reference sessions picked the registers that sign-off's own runs name in
their constraints as read (``timing/func/CORNER/effective.sdc``):

====== ======= ============================================= ==============
Corner Clock   Reference register                            Mean arrival
====== ======= ============================================= ==============
SS     clk     ``u_event_buffer.tail_data_q[9]``             523.0 ps
SS     axi_clk ``u_axi_regs.cone_threshold_1_q[7]``          524.1 ps
FF     clk     ``u_row_bus.row_q[571]``                      331.4 ps
FF     axi_clk ``u_axi_regs.cone_threshold_1_q[7]``          316.5 ps
====== ======= ============================================= ==============

Runs
----

``make check-flat`` with the new reference sessions on the release 1.0
build's files (3 min 23 s for SS, 6 min 25 s for both corners, 4 threads)::

    flat: PASS setup at SS            WNS 5.1 ps, TNS 0.0 ps
    flat: PASS hold at SS             WNS 20.8 ps, TNS 0.0 ps
    flat: PASS hold tile row inputs   96.4 ps at SS
    flat: PASS hold SRAM inputs       49.0 ps at SS
    flat: PASS hold at FF             WNS 0.4 ps, TNS 0.0 ps
    flat: PASS hold tile row inputs   12.8 ps at FF
    flat: PASS hold SRAM inputs       5.0 ps at FF

The worst setup path at SS now lies inside tile 0 (+5.1 ps, the tile's own
sign-off figure). A probe session with the same copy of the SDC reported
``tower_data[14]`` at +13.5 ps, against +13.9 ps in sign-off.

============================== ============= ============= ===========
Figure                         Flat, before  Flat, now     Sign-off
============================== ============= ============= ===========
Setup, SS                      -13.2 ps      +5.1 ps       +13.9 ps
``tower_data[14]`` setup, SS   -13.2 ps      +13.5 ps      +13.9 ps
Hold, SS                       +30.3 ps      +20.8 ps
Hold, FF                       +5.0 ps       +0.4 ps       +5.0 ps
Tile row inputs, FF            +12.8 ps      +12.8 ps
SRAM inputs, FF                +5.0 ps       +5.0 ps       +5.0 ps
============================== ============= ============= ===========

The earlier reference made input hold easier by the same 26.8 ps (at SS)
that it took from input setup. With the top's reference, the worst hold at
FF is +0.4 ps, from ``scan_in[175]`` to a scan input of a register in tile
7. Sign-off reads +12.6 ps on the same port (``g_tile[7].u_tile/scan_in[18]``,
through the tile's fast view), so the tile's view gives this scan input 12 ps
more hold than its netlist has at the top. The check passes, but with no
margin; it is listed among the README's known weaknesses.

Damaged inputs
--------------

``make check-flat-mutation`` damages the SS copy of the SDC with each case in
``tests/cases/flat_*.sed`` and runs the flat session on it; each must fail
with the message that the case names. On the release 1.0 build's files
(3 min 41 s)::

    flat: FAIL could not run: .../flat_mean_arrival.sdc still calls at_mean_arrival, which on the flat netlist takes the tiles' registers into the mean
    check-flat-mutation: flat_mean_arrival caught
    flat: FAIL could not run: port reference g_tile[3].u_tile/g_lane[1].u_lane/stage1_tower_q[1][33]$_DFF_P_/CLK lies inside g_tile[3].u_tile
    check-flat-mutation: flat_reference_in_tile caught
    flat: FAIL setup at SS            WNS -36.5 ps, TNS -156.8 ps
    check-flat-mutation: flat_tower_budget caught
    check-flat-mutation: PASS

The third case gives the tower inputs 450 ps of input delay in place of
400; setup at SS then fails by the 50 ps less the 13.5 ps of slack.

Not done
--------

The new check was run on the release 1.0 build's files only, not inside a
whole ``make signoff``. The reference session reads the top's routed
database; the flat session still reads the netlists and parasitics that
sign-off wrote.
