Vavau-TAU design review
=======================

The architecture of Vavau-TAU was reviewed against the requirements before
design work began, in three parts: ordinary operation, then limits, errors
and mode changes, then the budgets. Every finding was shown with a concrete
case worked through the design, and its fix is part of the Vavau-TAU
specification or the Vavau-TAU interface. A later change to the architecture
gets the same review, and its findings are added here.

In the table, ``+test=NAME`` is a run of the top-level testbench. Model cases
live in ``tests/cases/model/`` and run with ``make model-test``. The
floorplan checks run with ``make tile-check`` and ``make top-check``, and
``signoff run`` names the sign-off groups. Each finding's state, with the
run that decides it, is in the State table below.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 26 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A seed whose cone is fully taken by pileup was dropped, although every
       seed is a candidate and only its ET is floored at zero. With a
       background of 10 per tower (density 640/64) and a cone of 272 against an
       offset of 290, the event's first word was zero instead of ET 0 at that
       seed's phi and eta.
     - Every seed is a candidate. A word with ET 0 stays distinct from padding,
       because its radius field is at least 1 (Vavau-TAU specification, section
       Corrections and isolation).
     - ``+test=pileup``: the directed event, and a random high-pileup workload
       with fewer than 12 positive candidates, both against the model.
   * - R2
     - serious
     - One GDS serves all eight tiles and a hardened block takes no parameter
       override, so a tile could not form eta bits 5 to 3. Equal-ET seeds at
       phi 10 in tile 2 (eta 17) and tile 5 (eta 40) came out with local
       columns and in the wrong order.
     - Input ``tile_index[2:0]``, tied off by the top for each instance
       (Vavau-TAU interface, section Tile ports).
     - ``+test=ties`` with those two seeds. ``signoff run --only design`` on
       the top, with the tile instantiated without overrides.
   * - R3
     - minor
     - The ring formula ``(r-1)^2 < d^2 <= r^2`` leaves ring 0 empty, so a
       model written from it leaves the seed out of every cone while the RTL
       counts it.
     - Ring 0 is ``d^2 = 0``, and rings 1 to 4 keep the formula (Vavau-TAU
       specification, section Rings).
     - ``make model-test``: the model's check of ring sizes 1, 4, 8, 16 and 20,
       of the cone and annulus areas, and of a lone tower. The lone-tower case
       in ``+test=ties``.
   * - R4
     - serious
     - With the merge unit at the north end a hop took three registers, and a
       readout started 4 cycles after the last beat, not 2. The slow-then-fast
       pair of events then ended 232 cycles after its last beat, against 224.
     - Merge unit at the south edge with a hop of two registers. A readout
       starts once row 68 is written and leaves empty the read slots whose row
       is not yet written. The 4-lane latency table totals 215 (Vavau-TAU
       specification, section Throughput and latency).
     - ``+test=workload`` built with 4 lanes, the alternative: slow-then-fast
       events with every tile holding 12 candidates, ``FIGURE
       latency_cycles`` at most 224. At 2 lanes the same run's bound is 384
       (R12). ``make tile-check`` (``chain_registers``) finds, in the placed
       tile, that each of the 33 ``chain_out`` registers has a ``chain_in``
       register in its data fan-in with only combinational cells between,
       so a hop is two registers.
   * - R5
     - serious
     - Tile flops clocked about 85 ps after the top's, and SRAM inputs that
       need 55 ps of hold, made about 800 row-bus and offset nets and 690 SRAM
       inputs need hold delay at FF. That is about 7,000 buffers in the logic
       band, outside the top's cell estimate.
     - The top's tree balances to each tile's insertion delay from its routed
       views, the SRAM clock pins are hung on the register tree after CTS, and
       hold buffers are counted in the top's cells (Vavau-TAU specification,
       section Clock distribution).
     - ``clock_trim.tcl`` clocks each SRAM 40 ps ahead of its input
       registers from a chain of its own (all five within 11 ps of their
       targets), and ``make check-hold`` counts the top's hold cells. In the
       third full pass: 2,859 after global routing (2,442 ``HB4xp67``),
       none on SRAM inputs and 3 on tile inputs, against 10,254 ``BUFx2`` in
       the second (run record Top clock distribution). Sign-off's hold at FF
       meets on every SRAM and tile input, and misses by 7.1 ps on one tower
       input (``signoff/pending``).
   * - R6
     - serious
     - At about 137 mW on 490 x 160 um (1.75 W/mm^2), a top fed from one point
       per bump reads about 3.0% drop against a share of 2.0%, while the tile
       needs only about 0.35% of a share of 1.0%.
     - Shares of 0.5% for the tile and 2.5% for the top. Each bump pad is given
       as several source points on its M9 straps (Vavau-TAU specification,
       section Power).
     - ``signoff run`` at both levels, with the top fed at 42 bump pads per
       rail from ``signoff/tau_top.bumps.toml`` and the activity of the
       bench. The tile reads 0.30% at 10.89 mW. The top read 2.93% and 3.00%
       in the second full pass; with 2 um M8 and M9 straps at 5.4 um and M7
       straps at 5.4 um it reads 0.69% and 0.67% in the third (run records
       Top power grid and edge rows, Third full pass).
   * - R7
     - serious
     - A core sized as synthesized area over 0.52 reads 56 to 62% once placed
       and routed, because repair, scan and the clock tree add 8 to 24% of
       area. The 52% target then fails, and the top, sized from that tile, is
       too narrow.
     - Utilization is measured on the placed database, and the core is sized so
       that it reads 52% there. The top's width follows from that tile
       (Vavau-TAU specification, section Floorplan).
     - ``make tile-check`` and ``make check-utilization`` measure the placed
       tile against 52% (52.26%) and record the routed figure beside it
       (58.55%).
   * - R8
     - minor
     - The ``axi_clk`` tree (about 100 ps) beside the ``clk`` tree (about 300
       ps at the AXI strip) costs about 100 ps of hold delay on each
       configuration bit and 200 ps of setup on the status paths.
     - ``axi_clk`` takes a trunk like ``clk``'s and a chain and local tree
       like the strip's ``clk`` registers, trimmed to the same target
       (Vavau-TAU specification, section Clock distribution).
     - ``make check-clocks`` reports the offset on the crossing register
       pairs in both directions: +31.2 and -37.0 ps at SS, +12.1 and -24.7 ps
       at FF with extracted parasitics in the third full pass (the SS pair
       over its 30 ps, ``signoff/pending``), against -55.2 and -69.9 ps in
       the second. ``signoff run`` times the paths, and they meet.
   * - R9
     - serious
     - With every input registered at its pin, a master holding ``bready`` high
       got two write responses for one write, because ``bvalid`` could not see
       the handshake in time. The R channel repeated read data in the same way.
     - ``bready`` and ``rready`` feed the next state of ``bvalid`` and
       ``rvalid`` directly (Vavau-TAU interface, section Top-level ports).
     - ``+test=axi_ready`` (ready held high, back-to-back accesses, every
       register). ``+test=axi_stall`` (random stalls, assertions that valid
       holds until its handshake and that each request gets one response).
       ``+test=axi_reset`` (an access in the first cycle after ``axi_rst_n``
       ends).
   * - R10
     - serious
     - A synchronous reset never reaches flops behind a closed clock gate. From
       an all-ones start, stale lane entries (ET 4095, phi 127) reached the
       list of the first event, and a core reset in mid-readout leaked old
       seeds into the next event.
     - Every clock gate's enable is forced on while its domain is in reset
       (Vavau-TAU specification, section Resets).
     - ``+test=core_reset``: a core reset in mid-readout followed by an event
       checked against the model. ``make gate-xstate``, a four-state Icarus
       run of the final netlists in which no control output is unknown after
       reset, and ``make gate-random``, the same bench from random, all-ones
       and all-zeros flop starts; both pass on the final netlists of both
       levels (third full pass). ``signoff run`` runs the bench on the final
       netlist (``gatesim``), which passes at the tile; at the top, whose
       gate-level runs simulate the tile as its RTL, the random and all-ones
       starts stop at time 0 on three tile assertions that do not wait for
       the first reset. A guard passes all 24 of them but either changes the
       tile's netlist or fails the design check (run record Tile assertions
       before the first reset), so it stays open in ``signoff/pending``.
   * - R11
     - serious
     - A ``tower_start`` at beat 100 (a link error) left the event never read
       out and its 48 region sums in the median array, so every later event was
       one output group off and its density was wrong.
     - An event is closed at its 144th beat or 168 cycles after its first
       beat, whichever comes first. Missing beats count as zero, beats after
       the 144th are dropped, the median array and the half-row register are
       cleared, and both cases are counted in status (Vavau-TAU interface,
       section Malformed events). A start inside an event is handled as in
       R14.
     - ``+test=malformed``: events of 100 and 146 beats, and starts on beat 1
       and on an odd beat, each followed by normal events that must match the
       model within the latency bound (384 cycles at 2 lanes), at the spacing
       that the Vavau-TAU specification, section Malformed events, requires.
   * - R12
     - serious at 2 lanes
     - At 2 lanes, a slow event spread over 336 cycles followed by a fast one
       gives about 544 cycles of latency, against 384.
     - At 2 lanes first beats are at least 336 cycles apart, and every beat
       still arrives within 168 cycles of its first. The workload takes its
       spacing from ``LANES`` (Vavau-TAU specification, section Sizing).
     - ``+test=workload`` at 2 lanes: the slow-then-fast workload at the
       2-lane spacing, with ``FIGURE latency_cycles`` at most 384 and ``FIGURE
       event_cycles`` at most 336.
   * - R13
     - serious
     - The two-flop reset synchronizers delay each reset's action by two or
       three edges. Up to three candidate words left after ``rst_n`` fell, and
       the AXI ready outputs stayed high for about 5 ns after ``axi_rst_n``
       fell, against a promise that the architecture had made at the pins.
     - Reset action and release are defined from the synchronizer output, with
       their edge counts and the ports' behaviour from then on (Vavau-TAU
       interface, section Resets).
     - ``+test=core_reset`` and ``+test=axi_reset``: each reset alone in
       mid-traffic, outputs checked from the stated edge, and an access in the
       first cycle after each reset ends.

   * - R14
     - serious
     - One bit error raised ``tower_start`` 40 cycles into a healthy event N.
       N closed short, the false event took the other buffer half and its
       readout, and the next healthy event was read out about 160 cycles late
       (about 254 cycles of latency against 224 at 4 lanes). Its phi wrap then
       read rows 0 to 3 of the event after it, and the false event gave a
       second 12-word output.
     - A start that comes less than 336 cycles (168 at 4 lanes) after the last
       accepted one is ignored, its beat is handled as a beat without a
       start, and it is counted in ``STATUS.EARLY_COUNT`` and
       ``ERROR.EARLY_START`` (Vavau-TAU interface, section Malformed events).
     - ``+test=early``: a start on beat 40 of a full-rate event and on beats
       1, 70 and 100 and the last beat of other events, early starts after a
       closed event, a start at exactly the spacing, and starts while
       ``ENABLE`` is 0. Every event matches the model within 384 cycles, and
       an assertion allows one output per accepted start. Model cases
       ``early_start.json``.
   * - R15
     - serious
     - The plan turned each SRAM by 90 degrees to face its pins north. In a
       FinFET process the bit cells' fins and gates run one way, so a turned
       array cannot be built, and the abstract hides it from DRC and LVS.
     - SRAMs are placed only in R0, R180, MX or MY. They stand upright (R0)
       with a 90 um band, and the top's outline and row-bus wiring follow
       from that (Vavau-TAU specification, section Floorplan).
     - ``make top-check``: the SRAM orientation check holds all five at R0.
   * - R16
     - serious
     - The top's IR-drop run saw only its own cells and 5 x 6 mW for the
       SRAMs. The eight tiles, which hold most of the cells and draw their
       current through the top's M7 to M9 mesh, had no load in it, because
       their Liberty views carry no power.
     - Each tile instance is loaded with the power of the tile's own
       sign-off run on the top's workload (the default of ``signoff`` for a
       hardened block), applied at the tile's M6 supply pins. The top is fed
       from bump pads on M9.
     - ``signoff run`` on the top (``power`` and ``ir``) after the tile's
       own run; ``make power-levels`` compares the top's macro power with
       eight tiles and five SRAMs.
   * - R17
     - serious
     - Software changed the cone thresholds from 100/200 to 300/400 with two
       writes, and a readout started between them. That event ran with
       100/400, a mixture of both settings, and a seed with an inner sum of
       250 got radius 2 where either setting gives 1 or 3.
     - The thresholds are staging registers. A write to ``COMMIT`` copies all
       four to the active set in one cycle, and each readout samples the
       active set (Vavau-TAU interface, section AXI4-Lite registers).
     - ``+test=commit``: readouts between the writes of a multi-register
       update, writes to ``COMMIT`` that must do nothing, and commits at a
       readout start. Each event matches the model with exactly the old or
       the new set. Odd values are then staged in all four registers with
       every register read back after each write, and the events up to the
       next commit keep the old set. Model cases ``config_commit.json``.
   * - R18
     - serious
     - Clock distribution review: with ``axi_clk`` behind a chain of 26
       ``BUFx4`` at its port, the AXI registers met the ``clk`` registers at
       SS but ran 77 ps early at FF, because a chain of small buffers speeds
       up from SS to FF more than the ``clk`` paths, which carry more wire.
       ``u_axi_regs.seed_threshold_q[1]`` into
       ``active_seed_threshold_q[1]`` missed hold by 123.6 ps at FF before
       repair. The two ports share no clock path, so every crossing bit
       also carries the 5% derate on both whole latencies.
     - ``axi_clk`` takes a trunk of the same buffers beside the ``clk``
       trunk and a chain and local tree like the strip's ``clk`` registers
       (Vavau-TAU specification, section Clock distribution). The hold
       left by the derate is repaired on the data paths and counted.
     - ``make check-clocks`` on the probe database (run record Top clock
       distribution): crossing offsets -12.9 and -0.2 ps at SS, -22.0 and
       +2.8 ps at FF, against +61.5 and -76.7 ps at FF before.
   * - R19
     - serious
     - Clock distribution review: with one chain per column, a clock gate
       moved along the chain changed the delay of the nodes it passed.
       Trim predictions missed by up to 67 ps, five gates ended 48 to 75 ps
       from the target, and a scan hop from ``tail_data_q[496]`` into
       ``g_bank[1].entry_q[1][36]/SI`` missed hold by 78 ps at SS.
     - Every local tree root, gate and SRAM has a chain of its own, and the
       trim sizes each root and gate after picking its node (Vavau-TAU
       specification, section Clock distribution).
     - ``make top-cts-probe``: every root and gate within 11 ps of its
       target after sizing, the ``clk`` registers within -27/+31 ps of
       their mean at SS and -31/+37 ps at FF (run record Top clock
       distribution).
   * - R20
     - minor
     - Clock distribution review: the specification's table of top edges
       still put ``clk`` on the west edge (324 pins) after it moved to the
       north edge beside ``axi_clk``. The strip's local trees were said to
       be less than 72 um across, but they start at the root and reach
       about 130 um up the channel.
     - Table and sketch corrected (west 323, north 109), and the text of
       the strip's trees.
     - ``make top-check`` (pin sides, ``clk`` north).
   * - R21
     - minor
     - Clock distribution review: the specification gave the SRAM's input
       hold derated to 55 ps, but the SDC derates only the macro's delays,
       so timing uses 50 ps. The worst SRAM input hold was +2.8 ps at FF
       before repair.
     - The specification now states that the checks are taken as the view
       gives them, with the flow's 15 ps hold margin over them.
     - Sign-off's ``timing`` check at FF on the SRAM inputs, and ``make
       check-flat`` at FF.

State
-----

Each finding's state after the release 1.0 build (run record Release 1.0:
``make signoff`` from a clean checkout). A row is closed when the
run or test that covers it passes, and open otherwise, with the reason.
Rows whose figures are not renewed below keep those of an earlier pass, which
each row names.

.. list-table::
   :header-rows: 1
   :widths: 5 8 87

   * - Id
     - State
     - Run or test
   * - R1
     - closed
     - ``+test=pileup`` passes in sign-off's bench on the top (third full
       pass).
   * - R2
     - closed
     - ``+test=ties`` passes, and ``signoff run`` passes its design check on
       the top, whose tiles take no parameter override (third full pass).
   * - R3
     - closed
     - ``make model-test`` passes in CI (clean clones of 46e8e15 and
       6263048), and the lone tower of ``+test=ties`` passes.
   * - R4
     - closed
     - ``+test=workload`` measures 367 cycles against 384 at 2 lanes
       (sign-off goals, third full pass), and 215 against 224 in the 4-lane
       build (Vavau-TAU specification, section Figures), 222 after a short
       event (``+test=short_latency``). The
       ``chain_registers`` check of ``make tile-check`` passes in CI.
   * - R5
     - open
     - ``make check-hold`` counts 2,539 hold cells at the top after the tree
       and 2,767 after global routing against its bar of 1,600
       (``signoff/pending``, ``hold_buffers``; release 1.0 build, against
       2,556 and 2,912 in the seventh pass and 2,696 and 2,978 in the
       sixth). In the seventh pass, by ``scripts/hold_sources.py`` on the
       globally routed top, 1,245 of them drive a scan flop's ``SI`` pin
       (the 15 ps margin on scan hops), 307 a ``D`` pin (175 the tower input
       registers) and 1,451 logic, whose chains start at the feeder's
       ``half_q`` registers, the ``tower_data`` and ``scan_in`` ports and the
       event buffer's data registers (run record Seventh pass of the top).
       The count after the tree fell by 140 with this pass's tree (wider
       SRAM clock lead, leaves split by macros); which change took them off
       was not separated.
   * - R6
     - closed
     - ``signoff run`` (ir) at both levels, release 1.0 build: 0.70%
       and 1.18% at the top, 0.34% in the tile.
   * - R7
     - closed
     - ``make check-utilization``: 52.26% placed and 58.55% routed (third
       full pass).
   * - R8
     - closed
     - ``make check-clocks`` on the routed top of the release 1.0 build: the
       crossings read -1.5 and -0.3 ps at SS and -1.0 and -7.4 ps at FF
       against 30 ps (seventh pass: -0.3 and -6.4 ps at SS, +5.7 and
       -19.9 ps at FF, after the ECO's flavor swaps of six ``axi_clk``
       chain buffers, 52 to 59 ps before them).
   * - R9
     - closed
     - ``+test=axi_ready``, ``+test=axi_stall`` and ``+test=axi_reset`` pass
       in sign-off's bench (third full pass).
   * - R10
     - closed
     - Sign-off's gate-level runs of the top pass 24 of 24 from seed and
       all-ones starts (release 1.0 build), with the tile's
       assertions waiting for the first reset, and ``make gate-xstate`` and
       ``make gate-random`` pass on the final netlists of both levels.
   * - R11
     - closed
     - ``+test=malformed`` passes in sign-off's bench (third full pass).
   * - R12
     - closed
     - ``+test=workload`` at 2 lanes: ``FIGURE latency_cycles`` 367 against
       384 and ``FIGURE event_cycles`` 336 against 336 (sign-off goals, third
       full pass).
   * - R13
     - closed
     - ``+test=core_reset`` and ``+test=axi_reset`` pass in sign-off's bench
       (third full pass).
   * - R14
     - closed
     - ``+test=early`` passes in sign-off's bench (third full pass), and
       ``make model-test`` with ``early_start.json`` passes in CI.
   * - R15
     - closed
     - ``make top-check`` on the placed top of the third full pass: the five
       SRAMs stand at R0 with their pin edge west, and all 19 checks pass.
   * - R16
     - closed
     - ``signoff run`` (power, ir) on the top counts each tile with its own
       run's 10.74 mW, and ``make power-levels`` finds the macro load equal
       to the eight tiles and five SRAMs (release 1.0 build).
   * - R17
     - closed
     - ``+test=commit`` passes in sign-off's bench (third full pass).
   * - R18
     - closed
     - As R8 (sixth full pass).
   * - R19
     - closed
     - ``make check-clocks`` on the routed top of the release 1.0 build: the
       ``clk`` registers lie within -29.6 and +36.0 ps of their mean at SS
       and -22.2 and +40.7 ps at FF, against 44.55 ps; the tiles' registers
       lie +5.1 to +19.2 ps (SS) and +19.1 to +31.9 ps (FF) from that mean.
       (Sixth full pass: +56.4 ps at SS and +52.9 ps at FF, open then.)
   * - R20
     - closed
     - ``make top-check`` on the placed top of the third full pass: pin sides
       pass, with ``clk`` on the north edge.
   * - R21
     - closed
     - Sign-off's hold at FF meets on every SRAM input (+5.0 ps at worst,
       SRAM 0's write data), and ``make check-flat`` reads +5.0 ps on the
       SRAM inputs at FF (release 1.0 build's files, with the port
       reference registers that sign-off takes; +3.7 ps in the third full
       pass). Run records Release 1.0 and Flat timing against the port
       registers.

Found sound
-----------

The same review worked the following through and found no fault:

- the feeder and the slot schedule at one beat a cycle,
- double buffering of the event buffer at the worst spacing,
- the readout order and the phi wrap,
- the row-bus slices and the eta edges,
- the ring sizes and the cone and annulus areas,
- the rounding of the offsets,
- every width at saturation,
- the timing of the median,
- the two offset sets and the two configuration sets,
- the SRAM read path (240 ps with its derate, an estimate),
- the port budgets,
- the pin counts on the tile and top edges,
- the east-west wire count in the logic band (tight but within the tracks),
- the scan chain counts,
- the SLVT share.
