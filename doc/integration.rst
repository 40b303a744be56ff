Vavau-TAU integration notes
===========================

``tau_top`` is a hard macro in the ASAP7 kit, 568.458 um wide and
227.070 um high, that finds isolated tau candidates at a core clock of
1.122 GHz. It holds eight instances of the hardened tile ``tau_tile`` and
five ``fakeram_256x128`` SRAMs. Its signals route on M2 to M7, its supply
mesh uses M7, M8 and M9, and its supply pins are M9 straps that expect
bump pads directly above them. What the ports do is given in the Vavau-TAU
interface, and how the block is built in the Vavau-TAU specification.

The views delivered are those of the build of commit 5962e22, the RTL
repairs after release 1.1 (run record RTL repairs after release 1.1).
``make signoff`` of that commit, from an empty build folder, read
``SIGNOFF PASS`` at the tile and at the top, and every one of the
project's own checks passed, so the macro is signed off as the
specification defines it. ``signoff run --release`` on that build read
``SIGNOFF PASS`` at both levels as well. Its figures are collected in one table under
Figures of the last run, which is renewed after each full run, and its
limits under Caveats.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. Place
the macro in R0, MX, MY or R180 only. A turn by 90 degrees would turn the
rows and the SRAMs' bit-cell arrays across the fin direction, which the
process cannot build.

Every signal pin lies on the die edge. Pins on the west and east edges are
M4 rectangles of 0.192 x 0.024 um, and pins on the north and south edges M5
rectangles of 0.024 x 0.192 um, all on their layer's tracks. Positions below
are the pin centres along the edge, in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 8 52 6 18 10

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Centres (um)
     - Spacing
   * - west
     - ``tower_valid``, ``tower_start``, ``tower_data[0:159]``, ``rst_n``
       (at y 45.564), ``tower_data[160:319]``
     - 323
     - y 6.684 to 83.964
     - 0.24 um
   * - east
     - ``cand_valid``, ``cand_last``, ``cand_data[0:31]``
     - 34
     - y 1.788 to 88.908
     - 2.64 um
   * - north
     - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``scan_in[15]``,
       ``scan_in[16]``
     - 58
     - x 272.316 to 283.260
     - 0.192 um
   * - north
     - ``axi_rst_n``, ``axi_clk``, ``clk``, ``scan_enable``
     - 4
     - x 283.548 to 284.844
     - 0.432 um
   * - north
     - ``scan_out[16]``, ``scan_out[15]``, ``s_axi_ar*``, ``s_axi_r*``
     - 52
     - x 285.180 to 294.972
     - 0.192 um
   * - north
     - ``scan_in`` and ``scan_out`` of chains ``17 + 20t`` to ``36 + 20t``
       over tile ``t``, the in and out pins of each chain side by side
     - 320
     - over each tile (see below)
     - about 1.5 um
   * - south
     - ``scan_in`` and ``scan_out`` of chains ``2t`` and ``2t + 1`` under
       tile ``t`` (chain 14 alone under tile 7), clear of the SRAMs
     - 30
     - x 8.844 to 554.124
     - varies

The AXI pins are ordered by channel, each channel's valid and ready before
its buses, and each bus from bit 0 upward. The tiles' scan pins span x 4.188
to 62.220 um over tile 0 and move by the tile pitch of 71.712 um for each
further tile, except over tiles 3 and 4, where they stop 1 um short of the
AXI group.

The tower pins face the feeder at the west end of the macro and the
candidate pins the output registers at the east end, both below the tile
row, so the deserializers belong against the west edge and the serializer
against the east edge, as their port budgets assume. The AXI pins and both
clocks enter in the middle of the north edge.

Supply and bumps
----------------

The supply pins are ``VDD`` and ``VSS``, each 104 vertical M9 straps 2.0 um
wide that run from y 0.531 to 226.539 um. The ``VSS`` straps are centred at
x = 6.54 + 5.4k um and the ``VDD`` straps at x = 9.24 + 5.4k um, k from 0
to 103, so the two nets alternate every 2.7 um with 0.7 um between straps.
The macro has no other supply pin. The tiles and SRAMs are fed through the
macro's own mesh.

The sign-off run computed the static IR drop with the macro fed from bump pads above
these straps, and your bump map over the macro must give at least the same:

- pads of 16 um on a 40 um checkerboard, 14 columns by 6 rows centred on the
  die, the first at about (24.2, 13.5) um,
- ``VDD`` where the column and row numbers add up to an even number, and
  ``VSS`` elsewhere, 42 pads of each,
- each pad centred on the nearest M9 strap of its net, so that it covers
  three straps of its net.

``signoff/tau_top.bumps.toml`` lists the feed points under each pad as the
drop analysis used them, and ``scripts/bump_sources.py`` writes the list
from the routed macro. Fewer or smaller pads will raise the drop above the
figure under Figures of the last run. The limit of 3% per rail is shared
between the levels, 0.5% for the tile and 2.5% for the macro's own grid,
and does not include the drop in the package or the bumps.

Clocks
------

``clk`` runs at 0.891 ns (1.122 GHz) and ``axi_clk`` at 1.782 ns, divided
from ``clk`` outside the macro. Every rising edge of ``axi_clk`` must reach
its pin together with a rising edge of ``clk`` at its pin. The macro times
the two clocks as one synchronous system and has no exception between them,
so any offset between the two pins adds directly to the setup or hold of the
paths between the domains. In the shift mode both clocks run at 10 ns, in
phase.

Each clock pin drives a trunk of ``BUFx16f`` buffers and then the macro's
own distribution, which balances the top's registers against the tiles'
registers (Vavau-TAU specification, section Clock distribution). The port
budgets below count from the mean clock arrival at the registers that
connect to the ports, not from the pin. That arrival, the insertion delay
of each clock at the ports, and the spread of the port registers about it
are given for SS, TT and FF under Figures of the last run. The Liberty
views carry the same timing from the clock pins, so you do not need these
figures when you time with the views.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the AXI domain. Both
are active low and asynchronous at the pins. Each passes a two-flop
synchronizer and then acts synchronously, so a reset takes effect only while
its clock runs. The edges on which each reset acts and ends, how long each
pin must stay low, and what the ports do meanwhile are given in the
Vavau-TAU interface, section Resets.

A start-up sequence that meets them is this:

1. Start both clocks, aligned as above, with both resets low.
2. Hold each reset low for the number of its clock's edges that the
   interface asks for. The two resets may rise in either order.
3. Wait until both resets have ended, as counted in the interface, before
   the first AXI access and the first tower beat.
4. Write the thresholds and then ``COMMIT``, and check that its response is
   ``OKAY``. The active configuration is in the ``clk`` domain and held at
   its reset values by ``rst_n``, so the slave answers ``SLVERR`` to a
   ``COMMIT`` at every ``axi_clk`` edge from ``clk`` edge 3 after ``rst_n``
   falls up to ``clk`` edge 2 after it rises, in the interface's numbering.
   A ``COMMIT`` answered ``OKAY`` from edge 3 after the rise on is in
   force.

Each reset acts on its own domain only. After a core reset alone, write
``COMMIT`` again, because the core reset returns the active configuration to
its reset values. After an AXI reset alone, events go on with the last
committed configuration.

Port budgets
------------

The budgets come from ``constraints/tau_top_func.sdc`` and
``constraints/tau_top_shift.sdc`` and are held by sign-off
(``signoff/tau_top.limits.toml`` and ``signoff/tau_top.toml``). An input
budget is the delay outside the macro from the reference edge to the pin.
The data may arrive up to the maximum after the edge and must not change
before the minimum. An output budget is the time that the receiver needs
before the next reference edge (maximum) and after the edge (minimum). The
reference edge is the mean clock arrival at the port registers of the named
clock. Every input is timed as driven by a ``BUFx2_ASAP7_75t_L`` and every
output with a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``tower_valid``, ``tower_start``, ``tower_data``
     - ``clk``
     - input max 0.400 ns, min 0
     - as in ``func``, against the 10 ns clock
   * - ``cand_valid``, ``cand_last``, ``cand_data``
     - ``clk``
     - output max 0.360 ns, min 0
     - as in ``func``
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - input and output max 0.890 ns, min 0
     - as in ``func``
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``axi_clk``
     - max 0.100 ns each side, min 0 (no data in this mode)
     - max 4.0 ns each side, min 0
   * - ``scan_in``, ``scan_out`` of every other chain
     - ``clk``
     - max 0.100 ns each side, min 0 (no data in this mode)
     - max 4.0 ns each side, min 0
   * - ``rst_n``, ``axi_rst_n``
     - none
     - at most 0.891 ns from the pin to its synchronizer, no hold check
     - as in ``func``
   * - ``scan_enable``
     - none
     - held at 0
     - held at 1

The functional ports keep their budgets in the shift mode, and the scan
ports keep a small budget in the functional mode, only so that no port is
left unconstrained in either mode. ``scan_enable`` must be constant within
each mode. The two reset pins have no clock, and their bound of one core
period is the only exception on a port.

Scan
----

Every flop is a mux-D scan flop, and every clock gate's test enable is tied
to ``scan_enable``, so every register shifts when ``scan_enable`` is 1. The
macro has 177 chains with one ``scan_in`` and one ``scan_out`` each:

- chains 0 to 14 hold the ``clk`` flops of the logic band,
- chain 15 the ``clk`` flops of the north strip,
- chain 16 the ``axi_clk`` flops,
- chains ``17 + 20t`` to ``36 + 20t`` pass through tile ``t``, one chain for
  each of the tile's 20.

The numbering is the Vavau-TAU interface's, section Scan chain numbering,
and each chain's length is under Figures of the last run. No chain mixes
the two clocks or ends on a synchronizer's first stage. Shift with
``scan_enable`` at 1 and both clocks at 10 ns in phase. The scan flops have
only an inverted output, so every flop inverts the data it passes on, and a
chain delivers its input inverted when it holds an odd number of flops. Take
each chain's length and polarity from the netlist. Capture cycles run with
``scan_enable`` at 0 and are timed by the functional constraints.

Neither mode times ``scan_enable`` itself, because both hold it constant, so
the tester must let it settle. Switch ``scan_enable`` at least 4 ns after an
edge of either clock at the pins and at least 4 ns before the next one,
which leaves the middle 2 ns of the 10 ns shift period. On the flat netlist
with the tiles' and the top's extracted wires, ``make check-scan-enable``
reads the latest switch 2.655 ns before the next edge at SS (1.562 ns at
FF) and the earliest 0.469 ns after an edge at SS (0.298 ns at FF),
against each of the 44,045 scan enable pins of the scan flops and clock
gates.

Keep-outs
---------

The macro routes signals on M2 to M7 and its supply on M1 to M9 across its
whole outline, and its abstract blocks each of those layers over the whole
outline, so the chip must not route or place anything across it. Its only
connections above M9 are the bump pads on its supply straps. The
macro's rows and rails start 0.54 um inside its edge, so no rail of the
macro lies on its boundary. Leave a routing channel along the west, east and
north edges wide enough for their pins at the spacing given under Outline
and pins. The south edge carries only the 30 scan pins of the band's chains.

Views and rebuilding
--------------------

``make signoff`` builds both levels from a clean checkout to GDS, runs
``signoff run`` on the tile and then on the top, and runs the project's own
checks. ``make handoff`` then collects the views of that build in
``build/handoff``. It starts no flow stage and stops when a final file of
the top or the tile is missing, and ``TOP_WORK`` and ``TILE_WORK`` can name
the work folders of another build.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents and source
   * - ``tau_top.gds``
     - the top's final GDS, with the tiles' layout merged in. The SRAM
       cells are empty, since the platform's ``fakeram_256x128`` has an
       abstract and no layout.
   * - ``tau_top.lef``
     - abstract of the final database: outline, signal pins, ``VDD`` and
       ``VSS`` on M9, and every layer that the macro uses blocked over the
       whole outline
   * - ``tau_top_slow.lib``, ``tau_top_fast.lib``
     - timing models at SS and FF, each written in a session of its own from
       the final database with the flow's final extraction, under the
       functional constraints without the input driving cell.
       ``scan_enable`` is held at 0, so the models have no scan paths.
   * - ``tau_top.v``
     - gate netlist of the final database, without supply pins and without
       fill, tap and decap cells, with the tiles and SRAMs as cells
   * - ``tau_top.spef``
     - the flow's final extraction, one extraction that serves every corner,
       since the platform gives one set of rules
   * - ``tau_top_func.sdc``, ``tau_top_shift.sdc``
     - the constraints of both modes, as committed
   * - ``tile/``
     - the tile's views (``tau_tile.lef``, ``tau_tile_slow.lib``,
       ``tau_tile_typical.lib``, ``tau_tile_fast.lib``) and its GDS
       (``tau_tile.gds``), copied from the tile's build
   * - ``MANIFEST``
     - each file's SHA-256 checksum, its name and the build file it came
       from

The SRAM's LEF and Liberty come from the ASAP7 platform of
OpenROAD-flow-scripts and are not copied. The repository keeps copies of
``tau_top.lef``, ``tau_top_slow.lib`` and ``tau_top_fast.lib`` in
``views/``, and sign-off's rebuilt check compares them with the views that
the build writes, so a change of the macro's abstract or timing shows up
as a failed check until the copies are renewed.

To time ``tau_top.v`` at a corner, read the platform's cell Liberty of that
corner, ``tile/tau_tile_<corner>.lib``, the SRAM's Liberty,
``tau_top.spef`` and the mode's SDC. The shift mode can only be timed this
way, because the timing models leave the scan paths out. The SDCs source
``/opt/signoff/sdc.tcl``, which provides ``at_mean_arrival``, the reference
to the mean clock arrival at the port registers. Outside the build machine,
put that file on the same path or replace each ``at_mean_arrival`` call by
``-clock`` and the ``-reference_pin`` of the register nearest the mean.

Figures of the last run
-----------------------

These are the figures of ``make signoff`` of commit 5962e22 (run record
RTL repairs after release 1.1), whose views are delivered.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Build of 5962e22
   * - Sign-off verdict
     - tile ``SIGNOFF PASS`` (27 checks), top ``SIGNOFF PASS`` (30 checks); with ``--release``, 28 and 31 checks passed
   * - Mean ``clk`` arrival at its 384 port registers
     - 532.9 ps (SS), 409.9 ps (TT), 339.8 ps (FF)
   * - ``clk`` port registers, largest offset from that mean
     - 24.1 ps (SS), 24.8 ps (TT), 25.6 ps (FF), bar 44.55 ps
   * - Mean ``axi_clk`` arrival at its 139 port registers
     - 530.9 ps (SS), 400.8 ps (TT), 326.6 ps (FF)
   * - ``axi_clk`` port registers, largest offset from that mean
     - 2.1 ps (SS), 2.2 ps (TT), 2.3 ps (FF), bar 89.1 ps
   * - Worst setup slack, ``func``, SS
     - +12.7 ps, ``tower_data_q[150]`` to ``quad_q[0][46]`` in the feeder
   * - Worst hold slack, FF
     - +2.1 ps, ``scan_in[3]`` into the event buffer's ``tail_data_q[252]``
   * - Worst output setup slack, ``func``, SS
     - +220.7 ps, ``cand_valid``
   * - Worst output hold slack, FF
     - +50.4 ps, ``scan_out[15]``
   * - Flat hold at FF, tile inputs (own check)
     - +4.2 ps, ``scan_in[156]`` into tile 6
   * - Static IR drop, the top's own grid
     - 1.04% ``VDD`` (7.3 mV), 0.76% ``VSS`` (5.3 mV), bar 2.5%
   * - Static IR drop, tile
     - 0.32% ``VDD``, 0.34% ``VSS``, bar 0.5%
   * - Power at the workload, typical
     - 125.05 mW, of which 116.0 mW in the eight tiles (10.75 mW each, their own run) and the five SRAMs (6.0 mW each)
   * - Clock pin slew, TT
     - 25.2 ps at worst on the registers' pins, bar 60 ps
   * - Data slew, SS
     - 0.308 ns at worst, bar 0.32 ns
   * - ``scan_enable`` settle
     - 2.655 ns before an edge and 0.469 ns after one at SS, window 4 ns
   * - DRC windows that sign-off's deck ran on
     - 263 of the die's 1,311

The tile's 20 chains hold 246 or 247 flops each, and ``make check-scan``
traced every chain of both levels clean in this build's databases.

Caveats
-------

- The SRAM has a typical timing view only. It is timed at both corners with
  its delays derated by 10%, so every figure that rests on it is an
  estimate: its read path, its input hold at FF, the paths through the
  SRAMs in the macro's timing views, and its power. Each SRAM is counted at
  6 mW, its Liberty power at the workload and an allowance, and the IR drop
  rests on that figure as well as on the bump pattern above.
- ``tau_top.gds`` has no SRAM layout. The SRAM cells are placeholders that
  you must replace with a real memory of the same abstract.
- The SPEF comes from one extraction. The platform gives one set of RC
  rules, which serves the slow and the fast corner alike.
- Sign-off's DRC ran on a sample of the die's windows (see Figures of the
  last run), and the kit has no LVS deck, so LVS traced the metal to the
  cells' pins without extracting devices. Run your own DRC on the whole
  layout.
- The timing models cover the functional mode only. Time the shift mode
  on the netlist, as under Views and rebuilding.
- The hand-off holds no netlist of the tile. Gate-level simulation or test
  generation through the tiles needs the tile's final netlist from its own
  build.
