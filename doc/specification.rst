Vavau-TAU specification
=======================

Vavau-TAU is the isolated tau finder of a Level-1 calorimeter trigger, built
as one ASAP7 hard macro clocked at 1.122 GHz, 28 times the 40.079 MHz bunch
crossing. The trigger runs twelve of these chips in round robin, so each chip
receives every twelfth crossing and has 12 x 28 = 336 cycles per event.

The block is one tile, ``tau_tile``, placed eight times under the top level
``tau_top``. The top receives the tower stream, sums the pileup regions,
finds their median, stores each event in five SRAMs and reads it out row by
row to the tiles, one row every 4 cycles. Each tile owns eight eta columns.
It keeps a window of nine phi rows, tests the eight seed positions of its
centre row with two seed lanes, forms the cone and annulus of each seed and
keeps its twelve best candidates. The tiles merge their lists in a chain from
west to east, and the top sends the twelve best of the event. An AXI4-Lite
slave holds the thresholds and reports status.

::

   tower_*  -->  feeder  -->  event buffer (5 SRAMs)  -->  row bus
   (west)          |                                          |
                   v                                  160 bits per tile
                 median  --> offsets ----------------->  tile 0 .. tile 7
                                                          |  chain  |
   s_axi_*  -->  AXI registers --> configuration ------>  (west to east)
   (north)                                                     |
                                            cand_out  <--------+
                                            --> cand_* (east)

The ports, registers, reset behaviour and tile boundary are given in the
Vavau-TAU interface.

Function
--------

Input grid and beats
~~~~~~~~~~~~~~~~~~~~

An event is a grid of 64 (eta) by 72 (phi) towers. Each tower is a 10-bit
unsigned ET in units of 0.5 GeV, saturated at 1023 by the source. The event
arrives in 144 beats of 32 towers (320 bits), half a phi row per beat. Beat
``2k`` holds eta 0 to 31 of phi row ``k`` and beat ``2k+1`` holds eta 32 to
63, tower ``i`` of the beat in bits ``10i+9:10i``. ``tower_start`` marks the
first beat. Beats can be separated by idle cycles.

Feeder and region sums
~~~~~~~~~~~~~~~~~~~~~~

The feeder (``u_feeder``) registers each beat at the west edge. It holds the
even beat of a row in its half-row register and joins it with the odd beat
into a 640-bit row, which goes to the write registers beside the SRAMs.

The feeder also sums each 8 x 8 region. Region ``(b, e)`` holds phi rows
``8b`` to ``8b+7`` and eta columns ``8e`` to ``8e+7``, so the grid has nine
bands of eight regions. A region sum is at most 64 x 1023 = 65,472 and is kept
in 16 bits. After the eighth row of each band, the feeder passes the band's
eight sums to the median selector.

Density and pileup offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The median selector (``u_median``) inserts the region sums of the current
event into an array kept in ascending order, one value a cycle. The array
starts each event at zero and a zero never changes it, so a band whose eight
sums are all zero takes a single insertion. After the last band it reads
entry 35 of the 72 (counted from 0), the lower median.
The pileup density per tower is this sum divided by 64. With 6 fractional
bits, the density code ``D`` is therefore the median region sum itself, 16
bits wide. ``LAST_DENSITY`` reports it.

From ``D`` the top computes six offsets, ``ceil(D * A / 64)``, one for each
area ``A`` below, and writes them to every tile. The largest is
``ceil(65472 * 44 / 64) = 45012``, which fits the 16-bit offset fields.

====== ========== ============= ============================
Radius Cone area  Annulus area  ``offset_data`` bits (cone, annulus)
====== ========== ============= ============================
1      5          44            15:0, 63:48
2      13         36            31:16, 79:64
3      29         20            47:32, 95:80
====== ========== ============= ============================

Subtracting the offset rounded up, and then flooring the result at zero,
gives exactly the requirement's product truncated toward zero, so the
fractional bits never reach the tiles.

Event buffer and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event buffer (``u_event_buffer``) holds two events in five single-port
256 x 128 SRAMs that are accessed together, one 640-bit row per address.
Events alternate between two halves by an event parity bit: parity 0 (event
A) uses addresses 0 to 71 and parity 1 (event B) uses 128 to 199, so the
address is ``{parity, phi[6:0]}``.

Even cycles are write slots and odd cycles are read slots, counted from the
end of the core reset. A row arrives at most every second cycle, so every row
finds a write slot. The buffer keeps a written flag for each row of each half,
cleared when an event opens in that half.

Readout and phi wrap
~~~~~~~~~~~~~~~~~~~~

A readout sends 80 rows in the order 68 to 71, 0 to 71, then 0 to 3, so that
every seed row sees its four neighbours on each side across the phi wrap. It
sends one row in every second read slot, one every 4 cycles, and leaves the
read slot after each row empty. With 4 lanes it sends one row in every read
slot.

A readout starts as soon as row 68 of its event is written and the previous
readout has ended. A short event (see Malformed events below) counts as
ready when it is closed. A read slot whose row has not been written yet
stays empty (``row_valid`` low), and the tiles wait for the next row. Rows of
a closed short event that were never written are sent as zero.

Row bus and eta edges
~~~~~~~~~~~~~~~~~~~~~

The row bus (``u_row_bus``) registers each row at the SRAM outputs and hands
tile ``t`` the 16 columns ``8t-4`` to ``8t+11`` with ``row_valid``,
``row_first`` and ``row_parity``. Columns outside 0 to 63 are tied to zero in
the top, so towers beyond the eta edges read as zero. Columns 4 to 59 reach
two tiles, and columns 0 to 3 and 60 to 63 reach one.

Tiles and window
~~~~~~~~~~~~~~~~

Each tile keeps the last nine rows in its window, ``window_q[9][16]``
(``[row][column]``), row 0 the oldest and column 0 at eta ``8t-4``. On each
row step the window shifts by one row. Row 4 is the seed row, and its columns
4 to 11 are the tile's eight seed positions (eta ``8t`` to ``8t+7``). After
the ninth row of a readout the seed row is phi 0, and after the 80th it is phi
71.

The tile runs two seed lanes (``LANES``). A row step is 4 cycles, one slot
per cycle, and in slot ``s`` lane ``l`` tests seed position ``s * LANES + l``.
Slot 0 therefore tests positions 0 and 1, slot 1 positions 2 and 3, and so on
up to slot 3. Each lane gathers the 49 towers within radius 4 of its seed. With
4 lanes a row step is 2 cycles and a slot holds four positions.

Seed rule
~~~~~~~~~

A tower is a seed when its ET is greater than ``SEED_THRESHOLD``, strictly
greater than the four neighbours that come before it, and not less than the
four that come after it (``dphi`` toward higher phi, ``deta`` toward higher
eta).

=============================================== ========================
Neighbours (dphi, deta)                         Seed ET must be
=============================================== ========================
(-1, -1), (-1, 0), (-1, +1), (0, -1)            greater than
(0, +1), (+1, -1), (+1, 0), (+1, +1)            greater than or equal to
=============================================== ========================

Two neighbours in one row cannot both be seeds, so a row of eight seed
positions holds at most four seeds. A slot holds two adjacent positions and
therefore at most one seed, so the list takes at most one candidate a cycle.
With 4 lanes a slot holds at most two.

Rings
~~~~~

With ``d^2 = deta^2 + dphi^2``, ring 0 is the seed alone (``d^2 = 0``), and
ring ``r`` from 1 to 4 holds the towers with ``(r-1)^2 < d^2 <= r^2``.

==== ================ ======
Ring d^2              Towers
==== ================ ======
0    0                1
1    1                4
2    2, 4             8
3    5, 8, 9          16
4    10, 13, 16       20
==== ================ ======

Cone radius
~~~~~~~~~~~

The lane compares the uncorrected sum of rings 0 to 2 (at most 13 x 1023 =
13,299) with the two cone thresholds. The radius ``R`` is 1 at or above
``CONE_THRESHOLD_2``, otherwise 2 at or above ``CONE_THRESHOLD_1``,
otherwise 3. The cone is rings 0 to ``R`` and the annulus is rings ``R+1`` to
4.

Corrections and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~

The cone sum is reduced by the cone offset of radius ``R``, floored at zero
and saturated at 4095. The annulus is reduced by the annulus offset of the
same radius in the same way. The uncorrected sums need 15 bits (cone, at most
29,667) and 16 bits (annulus, at most 45,012).

The candidate is isolated when ``256 * annulus <= ISO_FRACTION * cone``, both
corrected. Both sides fit in 20 bits. A cone of zero is isolated only when its
annulus is also zero.

Every seed is a candidate, even one whose corrected cone is zero. Its word is
still non-zero, because the radius field is at least 1.

Candidate list and merge chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile keeps its 12 best candidates of the event in a sorted list
(``u_list``). Lane results return south to the list over one registered
stage after the lane's eighth. Once the last seed row of the event has left the
lanes, the list is handed to the merge unit (``u_merge``) and starts empty for
the next event.

The merge units form a chain from tile 0 to tile 7 through the top. Each takes
the sorted stream of its west neighbour, merges it with its own list and
passes the best 12 east. A hop is the ``chain_in`` register, one compare and
select, and the ``chain_out`` register, two cycles. The tile forms eta as
``8 * tile_index`` plus the local seed position. The chain's start and word
count are given in the Vavau-TAU interface, section Candidate chain.

Output order and candidate word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidates are ordered by corrected cone ET, descending. Equal ET goes to the
lower phi, then to the lower eta. Because a position holds one seed, the
order is total and the reference model reproduces it bit for bit.

The order equals the descending order of the key
``{valid, et, 127 - phi, 63 - eta}``, where ``valid`` is 1 for a non-zero
word. Note that ``valid`` is needed: without it, a padding word (all zero)
would rank above a real candidate with ET 0 at phi 71.

The top registers the stream of tile 7 in ``u_cand_out`` and sends it on
``cand_*``, always 12 words per event on consecutive cycles, unused words
zero, ``cand_last`` on the twelfth. The word is
``{et[11:0], phi[6:0], eta[5:0], isolated, radius[1:0], 4'b0}``, as laid
out in the Vavau-TAU interface, section Candidate output.

Configuration and event parity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI registers are in the ``axi_clk`` domain. The four thresholds that
software writes are staging registers, and a write of 1 to ``COMMIT`` copies
them to an active set in the ``clk`` domain. The commit is registered once in
the ``axi_clk`` domain, and its pulse, one ``axi_clk`` cycle long, loads the
active set on two ``clk`` edges with the same values, both before the write
response can be taken. The active set sits behind its own clock gate
(``u_gate_active``) and is reset by ``rst_n``. The slave reads the core
reset at each ``axi_clk`` edge and answers a write to ``COMMIT`` or ``ERROR``
with ``SLVERR``, changing nothing, while it is active, since the active set
and ``ERROR`` would be held in reset. A write or read is carried out at the
edge at which its ready is high only if its valid signals are high at that
edge too, so a request that the master withdraws at an AXI reset is dropped.
Shadow registers in the
``clk`` domain load all four fields from the active set in the cycle a
readout starts, and the top writes them to the tiles' set of that event's
parity with the first row. A commit and a readout start at the same edge
give the shadow registers the old set, so an event never sees a mixture.

The offsets of an event are written to the tiles' set of its parity when its
median is ready. Each tile holds two configuration sets and two offset sets,
selected by the parity that travels with the rows, and uses the set of a
row's parity for every seed of that row.

Two sets are needed because the next event's configuration arrives with its
first row, one row step after the previous event's last row, while the
seeds of that row are still in the lane pipeline.

Malformed events
~~~~~~~~~~~~~~~~

The outcome of an early ``tower_start``, of an event that times out, and of
beats past the 144th, is given in the Vavau-TAU interface, section Malformed
events. The feeder closes an event at its 144th beat, or 168 cycles after its
first beat, or at an accepted ``tower_start``, whichever comes first.
Within the throughput contract no beat of the event can arrive after that
point. An 8-bit counter started by the first beat measures the 168 cycles,
and its compare is registered so that the close leaves a flop.

A second counter of 9 bits measures the cycles since the last accepted
start and stops at ``START_SPACING`` (336, or 168 with 4 lanes). Its compare
is registered into a flag that is set at reset, cleared by an accepted start
and set again ``START_SPACING`` cycles later. A start sampled while the flag
is clear is early. The feeder frames its beat as a beat without a start and
reports it to ``EARLY_COUNT`` and ``EARLY_START``. Accepted starts are
therefore at least 168 cycles apart, so every short event is closed by its
time-out, at 4 lanes possibly at the same edge as the next start, and never
earlier by a start.

When a short event is closed, its missing beats count as zero, and its
partial row, if any, is written with zeros in the missing half. Its median
counts the missing region sums as zero and must be complete before the next
event's first band reaches the median selector, 16 beats after that event
starts. The missing sums therefore cannot be inserted one a cycle.

A short event is read out in full, 320 cycles, although it arrived in
fewer beats. Its readout can start as soon as it is closed, so the readout
of the next event waits for it only by a few cycles (see Throughput and
latency). Within the throughput contract a short or long event is processed
like any other and the latency bound holds for it and for the events after
it. A single bit error that raises ``tower_start`` inside an event is taken
as an early start and changes neither that event nor the later ones. An
event whose first beat really comes early is lost instead. Its beats are
dropped, and the next start that is not early opens an event again.

Sizing
------

``LANES`` in ``tau_pkg`` sets the number of seed lanes per tile and is 2. It
was set at the first synthesis of the tile to 4 or 2, whichever gave a cell
count nearer the planned 24,000. The flow's synthesis counts 26,976 cells at 2
lanes and 36,873 at 4, before scan, taps and repair, so 2 lanes are nearer the
plan. The top's own logic synthesizes to 18,808 cells (sign-off's count in
the sixth full pass). The counts and the decision are in the run record Seed lanes per tile.
Three lanes give no gain. Eight seeds would take three slots, but a row can
only arrive in a read slot, every second cycle, so the row step would still
be 4 cycles.

The RTL and the testbench also build with 4 lanes. That setting is the
alternative in the table below and is not placed.

================================= ================= =====================
Quantity                          2 lanes           4 lanes (alternative)
================================= ================= =====================
Row step (``ROW_STEP``)           4 cycles          2 cycles
Slots per row step                4                 2
Seed positions per slot           2                 4
Readout of 80 rows                320 cycles        160 cycles
Spacing of first beats            at least 336      at least 168
Beats of one event arrive within  168 cycles        168 cycles
Latency bound                     384 cycles        224 cycles
Chips in the round robin          12                6
Tile cells, flow's synthesis      26,976            36,873
Tile flip-flops, quick count      4,928             6,820
================================= ================= =====================

The tile has 20 scan chains, about 250 flip-flops each at 2 lanes. With 4
lanes they would hold about 340 each, over the limit of 300, so that setting
needs at least 23 chains before it can be hardened. The top's own 16,000
cells are still the plan's estimate. The testbench takes its event spacing
and its latency limit from ``LANES``.

Throughput and latency
----------------------

The throughput contract is the Vavau-TAU interface's, section Throughput
contract. First beats of consecutive events are at least 336 cycles apart,
and every beat of an event arrives within 168 cycles of its first. A readout
takes 320 cycles, so readouts keep up with the input with 16 cycles to spare
per event.

Latency is counted as the testbench counts it, from the clock edge at which
the feeder samples an event's last beat (T) to the edge at which the receiver
samples the event's last candidate word on ``cand_*``. For a short event, T is
the edge at which it is closed. Reads are counted at edges, as the
Vavau-TAU interface counts a readout start. A read is counted at the edge at
which the event buffer registers its SRAM address, and a readout starts at
the edge of its first read, so a ``COMMIT`` accepted at that edge no longer
reaches the event. Row 68 is complete when beat 137 is sampled, and its
read comes 2 or 3 cycles later, depending on the slot parity. At full rate
beat 137 comes 6 cycles before T, so a readout starts 3 or 4 cycles before
T.

The worst case is a slow event followed by a fast one. Let the slow event N-1
have its first beat at edge 0. It receives its beats 138 to 143 at edges
162 to 167, so beat 137 comes at edge 161 at the latest, and readout N-1
issues its first read at 164 at the latest. Its last read follows 79 row
steps later, at 164 + 316 = 480. The read slot after it stays empty, so
readout N issues its first read at 484. The fast event N has its first beat
at 336 and T at 336 + 143 = 479, so readout N starts at most 5 cycles after
T. The readout before any event frees the read slots by edge 148 after that
event's first beat, so no readout starts later than edge 164 of its own
event and the wait never grows past 5 cycles.

============================================================ ====== =====
Step (2 lanes, worst case)                                   Cycles Total
============================================================ ====== =====
First read of readout N after T                              5      5
79 more reads, one per row step (79 x 4)                     316    321
SRAM read, row register, tile input register                 3      324
Window shift with slot 0, then slots 1 to 3                  4      328
8 lane stages                                                8      336
Return register, then list insertion and hand-over           2      338
Merge unit loads the list, tile 0 sends its first word       2      340
Seven more hops of 2 cycles, to tile 7                       14     354
11 more words                                                11     365
Output register, then the receiver's sampling edge           2      367
============================================================ ====== =====

The total is 367 against 384. At full rate the same chain gives at most
-3 + 362 = 359 cycles.

An event that follows a short one waits longer. Let the short event N-1 have
its first beat at edge 0. It is closed by the time-out at edge 168, and its
readout issues its first read 2 or 3 cycles later, depending on the slot
parity, so at 171 at the latest, and its last at 171 + 316 = 487. Readout N
issues its first read at 491, 12 cycles after the T of a fast event N (479),
and the chain above gives 374 cycles. The run
``+test=malformed`` measures 374 for the event after its 120-beat short
event. This is the worst case at 2 lanes, a margin of 10 cycles. A stage
added to the lanes, the list or the merge chain adds a cycle to every
event's latency, and all such additions together must stay within that
margin.

With 4 lanes a row step is 2 cycles, and the readout can catch up with the
rows of a slow event. Row 71 of the slow event N-1 is read at most 3 cycles
after its T, and the ninth row of the readout (phi row 4) waits for the
event's density (see Median timing), so it is read at most 13 cycles after
T. Readout N-1 then issues its last read at 167 + 13 + 71 x 2 = 322, and
readout N starts at 324, 13 cycles after its T of 168 + 143 = 311.

============================================================ ====== =====
Step (4 lanes, worst case)                                   Cycles Total
============================================================ ====== =====
First read of readout N after T                              13     13
79 more reads, one per row step (79 x 2)                     158    171
SRAM read, row register, tile input register                 3      174
Window shift with slot 0, then slot 1                        2      176
8 lane stages                                                8      184
Return register, then list insertion and hand-over           2      186
Merge unit loads the list, tile 0 sends its first word       2      188
Seven more hops of 2 cycles, to tile 7                       14     202
11 more words                                                11     213
Output register, then the receiver's sampling edge           2      215
============================================================ ====== =====

The total is 215 against 224. At full rate the ninth row is also read at
most 13 cycles after T, which gives at most 13 + 142 + 44 = 199 cycles.

With 4 lanes the next event's ``tower_start`` can come at the same edge as
the time-out of a short event, and that case is the worst. Let the short
event N-1 have its first beat at edge 0. It is closed at 168, and its
readout issues its first read 2 or 3 cycles later, so at 171 at the latest,
and its ninth row 16 cycles later, at 187. The event's density is ready by
then: a partial band with beats in it follows a complete band that reached
the median by the close, so the 16 insertions end by edge 185, and a
partial band without beats is all zero and takes one insertion. Readout N-1
issues its last read at 171 + 79 x 2 = 329 and readout N its first at 331.
When event N has its first beat at the time-out edge, its T is
168 + 143 = 311, so its readout starts 20 cycles after T, which gives
20 + 202 = 222 cycles. Readout N-1 ends at the same edge whatever event N
does, so a first beat 1 to 4 cycles after the time-out edge gives a start
19 to 16 cycles after T and a lower latency, and from 5 cycles on the
start is at most 15 cycles after T. On the other slot phase readout N-1
reads a cycle earlier, and each of these starts comes a cycle earlier.

The run ``+test=short_latency`` of a 4-lane build sweeps the short event's
length over 16k - 1 to 16k + 2 beats for k = 1 to 8, puts its last beat at
edge 167 or 166, on both slot phases, and measures at most 222 cycles, first
for a short event of 15 beats whose last beat comes at edge 167 with its
first beat on an odd edge. It sends event N's first beat at the time-out
edge only, so the starts for a later first beat come from the derivation
above and no run measures them. The run ``+test=malformed`` measures 222 as
well, a margin of 2 cycles.

Median timing
~~~~~~~~~~~~~

The median must be ready before the first seed row of its event reaches the
correction stage. For a complete event the insertion array makes its last
insertion, which selects the density, at edge T + 11. The offsets reach the
tiles' pins after edge T + 12 and are written there at edge T + 13.

The lanes apply the offsets from the cycle after the window takes the
ninth row of the event, so the Vavau-TAU interface, section Configuration
and offsets, asks for them at the tile's pins at most 2 cycles after that
row. To keep the rule in every case, including a short event whose partial
band reaches the median late, the readout does not read the ninth row (phi
row 4) before the edge after the one that selects the event's density. The
offsets reach the pins one cycle after the density is selected and a row two
cycles after its read, so the offsets are at the pins at least 2 cycles
before the ninth row. Row 71 cannot be read before T + 2, so at 2 lanes the
ninth row is read 5 row steps later, at T + 22 or after. With 4 lanes it
could otherwise be read at T + 12, the edge after the density is selected,
so the hold never delays a complete event at either lane count. The
testbench checks the rule at every tile's pins in each RTL run.

Figures
~~~~~~~

The top-level testbench prints two figures over its sustained workload, the
run ``+test=workload``. The measured values are those of that run at 2 lanes.

=============================== ======================================== ===== ========
Figure                          Meaning                                  Limit Measured
=============================== ======================================== ===== ========
``FIGURE latency_cycles N``     largest count from an event's last beat  384   367
                                to its last candidate word
``FIGURE event_cycles N``       mean spacing of the events' last         336   336
                                candidate words at one event per 336
=============================== ======================================== ===== ========

With 4 lanes the limits are 224 and 168, and the workload run of a 4-lane
build measures 215 and 168. The locked sign-off goals of 224 and 168 cycles
are these 4-lane figures and stand open while the block is built with 2
lanes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========== ========= ============================= ==========================
Clock       Source    Period (``func``, ``shift``)  Domain
=========== ========= ============================= ==========================
``clk``     its port  0.891 ns, 10 ns               everything but the AXI
                                                    interface
``axi_clk`` its port  1.782 ns, 10 ns               AXI4-Lite slave and
                                                    configuration registers
=========== ========= ============================= ==========================

The two clocks come from one divider outside the block and are aligned at its
boundary, each rising edge of ``axi_clk`` on a rising edge of ``clk``. The SDC
creates both on their ports and times them together as synchronous clocks. A
path from ``axi_clk`` to ``clk`` and a path from ``clk`` launched between two
``axi_clk`` edges both have one ``clk`` period. No path between the clocks
carries an exception. Configuration crosses into ``clk`` through the shadow
registers, and status crosses back as plain synchronous paths.

Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF, with an
uncertainty of 27 ps for setup and 8 ps for hold. SLVT cells may make up at
most 25% of the cells, and LVT is unrestricted. Port budgets count from the
mean clock arrival at the port registers.

============================= ======= ===========================================
Ports                         Clock   Budget
============================= ======= ===========================================
``tower_*``                   clk     input 0.400 ns (deserializers adjacent)
``cand_*``                    clk     output 0.360 ns (serializer beside the top)
``s_axi_*``                   axi_clk input and output 0.890 ns
``scan_in``, ``scan_out``     both    4.0 ns each side, ``shift`` mode
``rst_n``, ``axi_rst_n``      none    max delay 0.891 ns to the synchronizer
============================= ======= ===========================================

The reset maximum delay is written as an exception with that reason: it bounds
an asynchronous pin that has no clock of its own.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pins. Each passes a two-flop synchronizer,
``u_core_reset_sync`` and ``u_axi_reset_sync`` (``tau_reset_sync``, flops
``stage1_q`` and ``stage2_q``), and then acts synchronously, because no ASAP7
scan flop has an asynchronous reset. The edges on which each reset acts and
ends, and what the ports do meanwhile, are given in the Vavau-TAU interface,
section Resets. The clocks must run while a reset is asserted.

The tile receives the synchronized core reset on its ``rst_n`` input and
registers it once, so its flops are reset one edge after the top's. This is
invisible at the ports, because a row reaches the tiles many cycles after the
first accepted beat.

Every clock gate's enable is forced on while its domain is in reset, so that
the synchronous reset reaches the gated flops.

Modes and scan
~~~~~~~~~~~~~~

The block has two modes. In ``func`` the clocks run at their full rates and
``scan_enable`` is 0. In ``shift`` both clocks run at 10 ns and
``scan_enable`` is 1. ``scan_enable`` is constant within each mode.

The block has full scan: every flop is a scan flop. Each chain holds at most
300 flops, never mixes the two clock domains and never ends on a
synchronizer's first stage, so that no output is driven by a flop that samples
an asynchronous pin. The top has 16 ``clk`` chains and one ``axi_clk`` chain,
and each tile has 20 chains, 177 in all. The chains are stitched by location
after global placement: 15 ``clk`` chains through the logic band, one
through the ``clk`` flops of the north strip, and the ``axi_clk`` chain. At the
top, each chain is then ordered by local clock tree once the tree is built
(section Clock distribution). They
are numbered as the Vavau-TAU interface,
section Scan chain numbering, states. ``scan_in`` and ``scan_out`` are 177
bits wide, one bit per chain.

Clock gates are ``tau_clock_gate`` instances named ``u_gate_<what>``, each
wrapping the cell ``ICGx1_ASAP7_75t_L`` as ``u_icg`` with its test enable
(``SE``) on ``scan_enable``. The window (enabled on each row step), the lane
pipelines, the lists and the median array are clock gated.

Memories
--------

The five SRAMs are ``fakeram_256x128`` macros, 16.72 x 84 um, with their 267
signal pins on one long edge on M4. Each sits behind the
wrapper ``tau_sram_256x128`` as ``u_event_buffer.g_sram[k].u_sram.u_macro``.
SRAM ``k`` holds row bits ``128k+127:128k``, so a tower can straddle two
SRAMs. ``rd_out`` is registered inside the macro and valid after the clock
edge of the read.

Nothing else is a macro. The window, the lists and the median array are
flip-flops.

The macro's Liberty has a typical view only. It is timed at both corners with
its delays derated by 10% against the check. Its setup and hold are taken as
the view gives them, and the flow's hold repair keeps its margin of 15 ps over
them. Every figure in this page or in the run records that rests on this view
is an estimate.

============================== ============== ============ ======================
Arc                            Typical        Derated      Use
============================== ============== ============ ======================
clock to ``rd_out``            218 ps         240 ps       read path to the row
                                                           register
setup and hold of the inputs   50 ps          50 ps        write and read
                                                           registers beside
============================== ============== ============ ======================

Levels and partitions
---------------------

======= ============ =========================================== =============
Level   Module       Instances                                   Sign-off name
======= ============ =========================================== =============
tile    ``tau_tile`` ``g_tile[0..7].u_tile`` in ``tau_top``      ``tau_tile``
top     ``tau_top``  the macro                                   ``tau_top``
======= ============ =========================================== =============

The tile is hardened once and placed eight times without parameter overrides.
Its position reaches it only through ``tile_index``, tied off by the top.

The RTL has one module per file: ``tau_pkg``, ``tau_top``, ``tau_feeder``,
``tau_median``, ``tau_event_buffer``, ``tau_row_bus``, ``tau_axi_regs``,
``tau_cand_out``, ``tau_tile``, ``tau_window``, ``tau_seed_lane``,
``tau_cand_list``, ``tau_cand_merge``, ``tau_tile_ctrl``, and the wrappers
``tau_sram_256x128``, ``tau_clock_gate`` and ``tau_reset_sync``. In the top
the instances are ``u_feeder``, ``u_median``, ``u_event_buffer``,
``u_row_bus``, ``u_axi_regs``, ``u_cand_out``, ``u_core_reset_sync`` and
``u_axi_reset_sync``. In the tile they are ``u_ctrl``, ``u_window``,
``g_lane[l].u_lane``, ``u_list`` and ``u_merge``. The lane names its pipeline
registers ``stage<N>_<what>_q``, N from 1 to 8.

Floorplan
---------

Tile
~~~~

The tile is a rectangle with a width to height ratio of 1:2. Its utilization
is the standard-cell area of the placed database, after global placement and
its repair and with taps included, over the core area. The core is sized so
that this reads 52%, and ``make tile-check`` measures it. The routed figure
is recorded beside it. The tile routes on M1 to M6. The die is 63.882 x
127.764 um with a core margin of 1.08 um on every side, and the core is
61.722 um wide and 125.55 um high, a whole number of rows (see Main sizes and
margins).

A third of the tile's M6 tracks are kept for the top. They form three
horizontal bands, each a ninth of the core height (13.95 um) and centred in
its third, at 15.03 to 28.98, 56.88 to 70.83 and 98.73 to 112.68 um. The
bands carry routing blockages inside the tile and stay open in its abstract.
The tile's M6 power straps and its pins lie outside the bands.

::

            north: configuration, tile_index, scan pins on M5
   127.8 +-------------------------------+-------------------------------+
         | lane 0                        | lane 1                        |
   112.7 |=== M6 band 2, open to the top's wires ========================|
    98.7 |===============================================================|
         |                               |                               |
    70.8 |=== M6 band 1 =================================================|
    56.9 |===============================================================|
         | stages 1 to 7 upward          | stages 1 to 7 upward          |
    29.0 |=== M6 band 0 =================================================|
    28.7 +-------------------------------+-------------------------------+
    15.0 |===============================================================|
         | window, 16 column slices, eta 8t-4 (west) to 8t+11            |
         | list and merge unit beside the chain pins                     |
       0 +---------------------------------------------------------------+
            south: row slice, offsets, chain, clk, rst_n on M5

The window lies across the south 22% of the core in 16 column slices in eta
order, west to east. Each slice stacks its window rows in order and the 10
bits of each row in bit order. The lanes stand above the window, one vertical
stripe per lane in lane order, with their pipeline registers stacked by
stage inside the stripe. A lane tests the seed columns in turn (lane ``l``
takes columns ``l``, ``l + LANES`` and so on, one in each slot), so a stripe
follows its lane rather than one seed column. The list and the merge unit
sit at the south edge beside the chain pins. ``flow/tile/slices.tcl`` places
and fixes the window and lane registers before global placement, and
``make check-slices`` holds every one of them inside its slice in the final
database.

The row-slice pins follow the window's columns, column ``j`` under slice
``j``. The other south pins fill the gaps between the columns: the chain input
at the west end, then the cone offsets, the row strobes with clock and reset
in the middle, the annulus offsets, and the chain output at the east end. The
configuration, ``tile_index`` and scan pins sit on the north edge. The pins
of each edge are spread evenly between points 2 um from its corners, on M5.

Slice placement
~~~~~~~~~~~~~~~

``flow/tile/slices.tcl`` runs as the flow's hook before global placement
(``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), after the floorplan has placed the tap
cells. It finds everything it needs in the database:

- the window registers, by their names under ``u_window``. Synthesis names
  them after the window's output port and flattens them with row 0, column 0
  in the highest word, so each name is decoded back to its row, column and
  bit.
- the lane pipeline registers, named ``g_lane[l].u_lane.stage<N>_<what>_q``,
  grouped by lane and stage.
- the rows of the core, and the places that tap cells already take in them.

From the core and the registers it finds, it derives the slices. The window
takes the rows below ``TILE_WINDOW_FRACTION`` (0.22) of the core height, 102
rows up to 28.70 um. A window slice is the core width over the number of
columns found, 61.722 / 16 = 3.858 um. A lane stripe is the core width over
the number of lanes found, 61.722 / 2 = 30.861 um, from the window's top to
the core's top. Inside a stripe each stage takes a band of rows in
proportion to its register count, stage 1 at the bottom, and the last stage
reaches the core's top.

Inside a slice or band the registers are filled bottom row first, the
window's in row and bit order and a lane's in name and bit order. Each row
takes as many registers as are needed to fit them all into the box's rows,
the rows in use are spread over the box's height, and each register is
centred in an equal share of the row's width, or on the nearest free site
where a tap stands. Every register is then fixed (``FIRM``), so global
placement and the later steps build the rest of the logic around it. The
script stops with an error when it finds no window or lane register, or no
room in a box.

The eighth lane stage drives the lane's outputs, and synthesis names its
registers after those ports (``cand_*``). They and one register without a
name, 17 in each lane, fall outside the name pattern and are left to the
placer. ``make check-slices`` therefore holds each window register inside
its column slice and each lane register of the pattern inside its lane's
stripe.

The slices of the tile that the second full pass built, and the third kept,
as its placement log gives them:

======================== ========= ======= ================ ================
Slice                    Registers Per row x (um)           y (um)
======================== ========= ======= ================ ================
window column 0          50        1       1.08 to 4.94     1.08 to 28.70
window column 1          70        1       4.94 to 8.79     1.08 to 28.70
window columns 2 and 3   80 each   1       8.79 to 16.51    1.08 to 28.70
window columns 4 to 11   90 each   1       16.51 to 47.37   1.08 to 28.70
window columns 12 and 13 80 each   1       47.37 to 55.09   1.08 to 28.70
window column 14         70        1       55.09 to 58.94   1.08 to 28.70
window column 15         50        1       58.94 to 62.80   1.08 to 28.70
lane stage 1             491       3       lane stripe      28.70 to 79.92
lane stage 2             155       3       lane stripe      79.92 to 96.12
lane stage 3             81        3       lane stripe      96.12 to 104.49
lane stage 4             89        3       lane stripe      104.49 to 113.67
lane stage 5             37        3       lane stripe      113.67 to 117.45
lane stage 6             27        3       lane stripe      117.45 to 120.15
lane stage 7             54        3       lane stripe      120.15 to 126.63
======================== ========= ======= ================ ================

Lane 0's stripe is 1.08 to 31.94 um and lane 1's 31.94 to 62.80 um, with the
same stage bands. The outer window columns hold fewer registers, because a
tower far from the seed columns is read only in the rows near the seed row,
and synthesis removes the window rows that are never read (column 0, four
towers from the nearest seed column, keeps only rows 4 to 8). In all, 1,280
window registers and 1,868 lane registers are fixed.

Top
~~~

The top is a rectangle of 568.458 x 227.070 um, set from the tile's outline
(see Main sizes and margins). It routes signals on M2 to M7, with the power
mesh on M7, M8 and M9.

::

                  north: s_axi_*, clk, axi_clk, axi_rst_n, scan pins
    227 +-----------------------------------------------------------+
        | AXI slave, configuration and shadow registers             |
    218 +------+--+------+--+------+--+-----  ...  -----+------+----+
        |tile 0|  |tile 1|  |tile 2|  |                 |tile 7|    |
        |63.9 x|7.|      |  |      |  |       ...       |      |    |
        |127.8 |83|      |  |      |  |                 |      |    |
        |um    |um|      |  |      |  |                 |      |    |
     91 +------+--+------+--+------+--+-----  ...  -----+------+----+
  west  |          +----+       +----+         +----+       +----+  | east
 tower_*| feeder   |<   | logic |<   |   ...   |<   | logic |<   |  |cand_*
        | logic    |<   | column|<   |         |<   | column|<   |  |
        | column   |<   |       |<   |         |<   |       |<   |  |
        |          |<  0|       |<  1|         |<  3|       |<  4|  |
      0 +----------+----+-------+----+---------+----+-------+----+--+
           SRAM 0 to 4, each with its pins (<) on its west edge

The five SRAMs stand upright (R0) along the south edge in row-bit order, west
to east, each centred under the fifth of the tile row that reads its
columns. Each has its pin edge on its west side, facing a logic column that
holds its write and read registers. An SRAM may only be placed in R0, R180,
MX or MY, never turned by 90 degrees, because fins and gates run in one
direction in a FinFET process and a turned bit-cell array could not be
built. The abstract has no transistors, so neither DRC nor LVS would see a
turned macro, and ``make top-check`` holds every SRAM at R0. The router also
finds no access point on the M4 pins of a turned macro, as the run record
SRAM orientation at the top shows. The SRAMs, 84 um high, and their logic
columns form a band 90.18 um high. The feeder is placed at the west end of
the band next to the tower pins, and the candidate output at the east end
next to the ``cand_*`` pins. The median selector and the row bus are placed
in the band between them. The eight tiles sit above the band in one row in
eta order, tile 0 at the west, on a pitch of 71.712 um with channels of
7.83 um (at most 10 um). A strip of 8.05 um along the north edge holds the
AXI slave and the configuration registers beside the ``s_axi_*`` pins and
feeds the tiles' north pins.

``flow/top/geometry.tcl`` computes every macro position from the die, the
core and the tile's abstract, and ``flow/top/macros.tcl`` finds the tiles and
SRAMs by name and places them there, fixed. Tile ``t`` stands at x = 1.296 +
71.712 t um, with its south edge on the highest row boundary that leaves the
strip above it (90.72 um). SRAM ``k`` is centred at ``(2k + 1) / 10`` of the
tile row, from tile 0's west edge to tile 7's east edge, snapped to the
0.432 um grid, and stands on the core's south edge, rounded up to the M4
track grid (0.576 um) so that its M4 pins lie on tracks. The macro placement
stops with an error if an outer tile would leave a row narrower than 5.4 um
at the core's edge.

===== ============ ============ ==================== ================ ==============
SRAM  Row bits     Eta columns  Read by tiles        x (um)           Centre (um)
===== ============ ============ ==================== ================ ==============
0     127:0        0 to 12      0, 1, 2              49.680           58.040
1     255:128      12 to 25     1, 2, 3              162.864          171.224
2     383:256      25 to 38     2, 3, 4, 5           276.048          284.408
3     511:384      38 to 51     4, 5, 6              389.232          397.592
4     639:512      51 to 63     5, 6, 7              502.416          510.776
===== ============ ============ ==================== ================ ==============

A tower that straddles two SRAMs (towers 12, 25, 38 and 51) is read from
both, so tile 2 reads the low bits of tower 12 from SRAM 0 and tile 5 those
of tower 38 from SRAM 2. The positions follow from the tile's width and move
with it.

The pins are placed by ``flow/top/pins.tcl``, which finds the ports by name
and spreads each group on its edge on the layer's tracks, M4 on the west and
east edges and M5 on the north and south edges.

============ ================================================================
Top edge     Pins
============ ================================================================
west         ``tower_valid``, ``tower_start``, ``tower_data``, ``rst_n``
             (323), beside the feeder, between the south edge and the tile
             row
east         ``cand_valid``, ``cand_last``, ``cand_data`` (34), between the
             south edge and the tile row
north        ``s_axi_*``, ``clk``, ``axi_clk``, ``axi_rst_n`` (109),
             ``scan_enable``, and ``scan_in`` and ``scan_out`` of chains 15
             to 176 (324). The AXI pins, both clocks, ``axi_rst_n``,
             ``scan_enable`` and chains 15 and 16 stand over the channel
             between tiles 3 and 4, each tile's chains over that tile
south        ``scan_in`` and ``scan_out`` of the band's chains 0 to 14 (30),
             chains ``2t`` and ``2t + 1`` under tile ``t``, clear of the
             SRAMs
============ ================================================================

Clock distribution
------------------

The tile builds its own ``clk`` tree, including its clock gates. Its routed
views give the insertion delay from its ``clk`` pin to its registers, 234 to
287 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path`` of the slow
view). Every register of the top is to be clocked together with the tiles'
registers, so the top's distribution is built from the floorplan in three
parts: a trunk and a spine that bring ``clk`` to one tap under each tile, a
chain of delay buffers behind each tap that stands in for the tile's
insertion delay, and a local tree for the registers of each column of the
band. ``flow/top/clock_spine.tcl`` builds the first two before the tree
builder runs, and the tree builder builds only the local trees.
``flow/top/post_cts.tcl`` then moves the leaf drivers, trims the chains,
hangs the SRAMs on the tree, orders the scan chains by local tree and
repairs timing.

::

            clk  axi_clk (north edge, above the channel between tiles 3 and 4)
             |     |
     trunk   |     |  axi_clk trunk, chain and local tree back up to the strip
             |
    +--------+---------------------------------------------------+
    | tile 0   tile 1   tile 2   tile 3 | tile 4   ...   tile 7   |
    +---^--------^--------^--------^----|---^-------------^-------+
        |        |        |        |   root  |             |
        +---+----+        +---+----+    |    +----  ...  --+
            +--------+--------+         |
                     +-------mid--------+------- mid ------ ...
       tap 0 ... tap 7 on the spine, each with the chains of its local
       trees, clock gates and SRAM, the SRAM's driver at the SRAM's pins

Trunk and spine
~~~~~~~~~~~~~~~

``clk`` enters on the north edge beside ``axi_clk``, above the channel
between tiles 3 and 4. A trunk of buffers, one every 60 um at most
(``TOP_TRUNK_STEP``), runs down the channel to the root at the middle of the
band's top edge, five buffers in all. The spine lies in the 6.1 um gap
between the SRAMs' top and the tile row (y = 87.65 um). From the root it
runs east and west and splits three times, with a repeater halfway along
each half, so that each of the eight taps stands under its tile's ``clk``
pin at the same wire length from the root (3.5 tile pitches, 251 um). The
spine's buffers are ``BUFx16f`` and the taps ``BUFx12f``, at places computed
from the tile pins, so the eight tile pins are clocked within a few
picoseconds of each other.

Each tap drives its tile's ``clk`` pin directly, about 3 um below it.

Column chains and local trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every band register belongs to the column of the nearest tap, and every
register above the middle of the tile row to the strip. The column's
free-running registers hang on a local tree that the tree builder builds from
a root buffer. A clock gate goes to the column that holds most of its
registers. Each other column that holds at least 8 of them
(``TOP_GATE_CLONE_MIN``) gets a clone of the gate with the same enables, and
those registers move to the clone. Every gate is placed beside its column's
tap, so that its registers form a local tree of that column. The tower input
registers and the candidate output registers are thus local trees of the
end columns, like any other. The ``clk`` registers of the north strip and
their two gates form local trees of the root, and reach up the channel
between tiles 3 and 4 from there. In the third full pass the 14 gates of the
top took 18 clones, and the distribution held 39 local trees.

Each local tree root, each gate and each SRAM starts from a chain of
``BUFx4`` delay buffers of its own, 14 long (``TOP_CHAIN_LENGTH``), which
is placed in rows beside its tap and stands in for the tile's insertion
delay. A root starts on node 8 and a gate on node 7 (``TOP_CHAIN_GUESS``)
until the trim moves it. Because no two of them share a chain, the length of
one does not change the delay of another.

The tree builder clusters the leaves of the local trees at most 12 registers
to a leaf (``TOP_LEAF_CLUSTER_SIZE``) within 20 um
(``TOP_LEAF_CLUSTER_DIAMETER``). Left to the buffer's load limit alone, the
third full pass's leaves reached 19 registers over 34 um, and 65 clock pins
around SRAM 1 saw up to 99 ps of slew at TT against 60.

The tree builder also puts a leaf's driver at a point of its own topology,
which around the SRAMs, where registers stand in clumps, lay up to 34 um
from the registers it drives, and its leaves still reached 25 to 57 um in
the fourth full pass. ``flow/top/clock_leaves.tcl`` takes every clock
buffer whose output drives registers alone, or registers and one of the tree
builder's dummy loads (``clkload*``, which even out the leaves' loads), and
does three things:

- A leaf is first split by the macros: the registers on the two sides of an
  SRAM (or a tile) whose rows they share go to parts of their own, however
  few they are. In the sixth full pass a part of three registers, one west
  of SRAM 1 and two east of it, was too small for the split by span, and its
  far register read 69.2 ps of clock pin slew at TT against 60 and stood
  56 ps after the ``clk`` registers' mean.
- Within each side, a leaf whose registers span more than 30 um (``TOP_LEAF_SPAN``, half the
  perimeter of their box) is split along its longer side, at the widest gap
  between neighbouring registers where that gap is a third of the span or
  more (an SRAM standing between them), or else at the median, and the
  halves again, up to four parts (``TOP_LEAF_PARTS``). Each new part gets a
  copy of the leaf's driver on the same input net, so every register keeps
  its depth in the tree.
- Each driver that stands farther than 8 um (``TOP_LEAF_REACH``, the x and y
  distances added) from the medoid of its registers (the register nearest to
  all the others) is moved there, with the leaf's dummy load. The medoid
  always lies in a row among the registers; the median, used before, could
  fall inside an SRAM, and its driver was then legalized to the SRAM's far
  edge.
- Each part of a split leaf is kept at the arrival that the whole leaf had
  before the split. A part's driver takes its input from the net that fed
  the leaf, so a part of few, near registers can come out early: in the
  seventh pass four row bus registers west of SRAM 1 stood 63 ps ahead of
  the ``clk`` registers' mean, since the leaf's 16 siblings, ``BUFx24``
  cells on one net of their local tree's root, saw up to 183 ps of input
  slew and the part's driver 51 ps. A part that comes out more than half a
  step early gets ``BUFx4`` cells ahead of its driver, one for each 30 ps
  (``TOP_LEAF_STEP``, no shorter than one such cell's delay, so that no
  round overshoots), in up to three rounds; there two cells went ahead of
  that part.

The long wire is then the one into the buffer, which carries a single input
pin. The moved buffers are legalized before the trim, so that the trim times
them where they stand. On the fourth pass's clock tree database the step
split 21 of 447 leaves and moved 81 drivers; three leaves of three
registers stayed over 30 um (46 um at most). With the split by macros, the
seventh pass's tree had 42 leaves split into 43 more parts, 33 of the leaves
across a macro, and 132 drivers moved.

Chain trim
~~~~~~~~~~

After the leaves are moved, ``flow/top/clock_trim.tcl`` times the tree at SS
with placement parasitics and moves each root and gate to the chain node
that brings the mean clock arrival of its registers nearest to that of the
tiles' registers, taken as the mean arrival at the tiles' pins plus the
middle of the tile's insertion delay with the 5% late derate (273.5 ps). It
does this twice, since a load's move changes its node's delay a little. A
chain step is 23 to 26 ps at SS, so each root and gate then takes the size
(``BUFx4`` to ``BUFx24`` for roots, ``ICGx1`` to ``ICGx5`` for gates) that
lands its registers nearest to the target. The nodes beyond the one in use
are removed (in the third full pass 260 chain buffers were kept and 356
removed).

The trim sees placement parasitics only. On the routed top of the third full
pass, with extracted parasitics, the ``clk`` registers lay within 34 ps (SS)
and 40 ps (FF) of their mean, the tiles' registers within 27 ps of it, and
the ``axi_clk`` registers 31 to 37 ps early against their ``clk`` partners
at SS, where the placement parasitics had put them within 13 ps.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked at least 60 ps (``TOP_SRAM_CLOCK_LEAD``) ahead of the
mean arrival of the registers that drive its inputs, because its inputs need
50 ps of hold. The lead was 40 ps up to the sixth full pass; there the
write data needed hold cells to reach the flow's margin, and SRAM 3, clocked
11.8 ps after its goal (a lead of 28 ps), missed hold at FF by 0.2 ps once
routed, while the setup slack into the SRAMs' inputs was 312 to 594 ps at
SS and the hold from SRAM 0's read data 161.6 ps. After the roots and gates are trimmed, the SRAM gets a chain
of its own from the tap of the column that holds its clock pin. Its driver,
a ``BUFx12f`` (``TOP_SRAM_CLOCK_BUFFER``), stands 3 um
(``TOP_SRAM_CLOCK_GAP``) outside the SRAM's pin edge, level with its clock
pin. The chain node drives the long wire to the driver, and the driver only
the pin (25 fF). The driver's input is then moved, in two rounds, to the
chain node that lands the SRAM's clock nearest to its goal, and to the node
before when the nearest would clock the SRAM after its goal. Last, each
driver takes the size of ``TOP_ROOT_SIZES`` that lands the clock nearest to
the goal without passing it (in the seventh pass 0.5 to 9.9 ps ahead of
it). In the third full pass a ``BUFx4`` beside the chain drove the pin over
up to 34 um of wire and took 104 ps of slew.

``axi_clk``
~~~~~~~~~~~

Both ports are driven from one divider outside the block and are aligned at
the boundary, and they enter side by side. ``axi_clk`` takes a trunk of its
own, built like the ``clk`` trunk, down the same channel to the band's top
edge, then a chain and a local tree like the strip's, which reach back up the
channel to the AXI registers in the strip. The AXI registers and the strip's
``clk`` registers, which exchange the configuration and status, are thus
clocked through paths of the same cells and wire lengths, so that they track
each other from SS to FF. The chain is trimmed to the same target as the
others. A chain of small buffers at the port alone would match at SS but not
at FF, where it runs about 70 ps early against the ``clk`` paths, because
those have more of their delay in wire. After routing, the ECO sets the
crossing again on extracted parasitics (see Repair after routing).

Why
~~~

A tree builder balances all of the top's registers under one root against
the tiles' insertion delay. On this floorplan it put one H-tree over the
570 x 90 um band, waited for the tiles behind 16 delay buffers in series and
reached the candidate output registers through a 330 um chain of wire
buffers, which clocked them 110 ps late (run record Second full pass). Here
every register's clock path is the shared trunk and spine, its own chain and
a local tree at most 72 um across (the strip's reach about 130 um up the
channel), so a local tree can only be as far from the tiles as its own skew
and a fraction of a chain step. The common path of a band
register and the tile above it ends at their tap, which limits the 5% OCV
derate on their clock paths to their own chain, local tree and the tile's
insertion delay.

The scan chains are stitched by location before the tree is built, so a
hop often joins two local trees, whose clock paths part at their tap. Such a
hop sees the 5% OCV derate on both chains and trees. Once the tree is built,
``flow/top/scan_reorder.tcl`` orders each of the top's chains by local
tree: the trees take their turn in the order in which the chain first
reached them, and keep the stitched order among themselves, so that only
about one hop per local tree on a chain parts at a tap (107 against 1,564).
A synchronizer's second stage stays behind its first. The hold repair after
the tree and after global routing may use the HB delay cells, which the
platform otherwise bars.

Two hold costs remain by construction, and the hold repair pays them with
delay on the data paths. An input port is timed against the register nearest
the mean arrival, with no common path credited, so its hold check carries the
OCV derate on the whole latency, about 10% of 800 ps at SS. The same holds
for the paths between ``clk`` and ``axi_clk``, whose ports share no path.
Both shrink only with the latency, of which the tile's insertion delay is a
third.

Repair after routing
--------------------

The top's flow repairs timing after the tree and after global routing, with
the HB delay cells free for hold. The repair after global routing
(``flow/top/pre_route.tcl``) takes a 30% slew margin
(``TOP_ROUTE_SLEW_MARGIN``, against placement's 20%) and splits every wire
longer than 120 um (``TOP_ROUTE_MAX_WIRE``): in the fourth full pass a tower
input whose wire buffer drove 196 um of wire, and a net of 75 loads over
80 um, passed the estimate and came out at 0.410 and 0.334 ns once routed,
against 0.32. It also splits every data net with more than 48 loads
(``TOP_ROUTE_MAX_FANOUT``), since in the fifth full pass one placement
buffer's net of 76 loads over 80 um left 24 pins over the limit after
routing. The split uses the smallest buffer and does not size it, so the
repair runs twice: the second pass sizes the split's buffers (in the sixth
full pass, 2,391 pins over the limit after the first pass and none after
the second, on the global route's parasitics). Its hold repair asks 12 ps
more at every tile input (``TOP_ROUTE_TILE_HOLD_EXTRA``), as clock
uncertainty on the tiles' clock pins for the repair alone, because the
tile's fast view gives its inputs about 11 ps more hold than the tile's
netlist has at the top (``make check-flat``). What extraction after detailed routing
still finds is repaired by an ECO on the routed database, which
``make top-final`` runs between the flow's fill step and its final report.
The ECO runs in three sessions, because ``extract_parasitics`` drops the
detailed router's patches from the wires in memory. No session that
extracts writes the database or routes, since a database written after
extraction lost its ``Min_Area`` patches, and a detailed route after
extraction met over 300,000 violations (run record Top ECO after routing).

=================== ============================================================
Session (log)       Work
=================== ============================================================
``eco.tcl``         Keeps the fill step's database as ``6_1_fill_pre_eco.odb``,
(``6_eco``)         extracts it with the platform's rules, times both corners and
                    chooses flavor swaps. Writes the SPEF, the figures and the
                    list of swaps, and never the database.
``eco_apply.tcl``   Reads the kept database afresh, makes the swaps and times
(``6_eco_apply``)   them with the first session's SPEF. Repairs the hold, slew
                    and capacitance misses that are left with buffers and
                    resized cells, and routes the changed nets incrementally.
                    Writes the result as the fill step's database.
``eco_check.tcl``   Reads that database, extracts and times it again, and writes
(``6_eco_check``)   ``6_eco.rpt`` with the figures before, after the swaps and
                    after the repair.
=================== ============================================================

The first session first balances the ``clk`` local trees: a tree whose
registers' mean late arrival at SS lies more than 15 ps
(``ECO_TREE_SLACK``) from that of all ``clk`` registers gets the buffers of
its own chain swapped, from the chain's end, to the flavor that moves it
towards the mean, while each swap brings it nearer. Next it balances single
leaves: a clock net that drives registers only, whose registers' mean lies
more than 30 ps (``ECO_LEAF_SLACK``) from that of all ``clk`` registers,
gets its driver and the buffers above it that feed it alone swapped the
same way, from the driver up. In the seventh pass this moved seven leaves of
one gated tree from +31 to +35 ps to +19 to +23 ps, and the row bus part
that the clock leaf step had delayed from +51.8 to +33.9 ps. It then
balances the crossing between ``clk`` and ``axi_clk``. Each direction's
offset is the mean late arrival at SS of the capturing registers on the
crossing paths minus that of the launching ones, as ``make check-clocks``
measures it. Moving ``axi_clk`` later changes the two offsets by equal and
opposite amounts, so the buffers of the ``axi_clk`` chain are swapped one at
a time, from the end next to its local tree, to the flavor that moves
``axi_clk`` the right way, as long as the worse of the two offsets shrinks.
Then the cells of each failing setup path are made faster, up to three
rounds, those of each hold path under +3 ps (``ECO_HOLD_TARGET``; in the
fourth full pass a path that this extraction put at +0.7 ps read -1.1 ps in
sign-off) slower where setup allows (a round that breaks setup is undone).
Hold that the data paths cannot give is taken from the capture clock: the
driver of the capturing register's leaf (a tile's tap buffer counts as
one), then up to six levels of tree cells above it, then the capturing
register itself are swapped to a faster flavor, each swap kept only when
the sum of hold shortfalls falls and setup stays as it was. In these hold
steps every tile input asks 12 ps more (``ECO_TILE_HOLD_EXTRA``), as in
the repair after global routing. Then registers and data cells whose pins
all keep 60 ps of setup (``TOP_ECO_RECOVER_SLACK``) are made one flavor
slower for power, in batches of 200 from the most slack down: a cell whose
setup falls below 30 ps (``TOP_ECO_RECOVER_FLOOR``) is given back, and a
batch that costs worst setup or hold is undone; the clock tree's dummy
loads are made RVT the same way. The session reads worst slack from each
path group's worst path, since after some thousand swaps the timer's own
worst slack no longer matched any path. Last, the drivers of pins over
their slew limit are made faster. The flavors of a cell share its footprint
and pins, so no swap moves a cell or changes a wire, and the extracted
parasitics still hold.

The second session writes the swapped database and stops when no hold, slew
or capacitance miss is left. Otherwise it removes the fill cells, opens
incremental global routing, runs ``repair_design`` and then hold repair
with a margin of 8 ps (``ECO_HOLD_MARGIN``, against the flow's 15 ps,
because this timing is within a few picoseconds of sign-off's) and the
flow's setup margin of 5 ps, with buffer removal barred so that every
changed net carries a new or resized cell. It locks every other cell,
legalizes the new and resized ones around them, destroys the wires of every
net on a changed cell and closes the incremental global routing. Detailed
routing then runs with the flow's settings. If it stops with ``DRT-1231`` (a
pin without access), the nets it names lose their wires too and the route
runs again, up to three times in all. The session stops with an error if
any routing violation is left. It then places the fill cells again,
connects the supplies and checks antennas. A setup miss that the swaps
leave is not repaired here.

Power
-----

Static IR drop is held to 3% per rail in total. Because the drops of the two
levels add, the tile is given 0.5% and the top 2.5%.

The tile has M1 and M2 rails, M5 straps and M6 straps between the bands. The
M6 straps are its supply pins. The top's mesh on M7, M8 and M9 joins the
tiles' M6 pins and, through M5 straps across each upright SRAM and M6 straps
over it, the SRAMs' M4 supply bars. The top's supply pins are its M9 straps.
The top is fed from bump pads on M9, each given as several source points
over its pad rather than one, because a single point per bump overstates the
drop. Each SRAM is counted at 6 mW, its Liberty power at the workload
(3.24 mW) and an allowance of 2.76 mW. Activity comes from the sustained
workload of the top-level testbench.

======= ============ ========= ============= ==================================
Grid    Layer        Width     Pitch per net Role
======= ============ ========= ============= ==================================
tile    M1, M2       0.018 um  0.54 um       rails on every row
tile    M5           0.12 um   2.7 um        straps across the rows, the nets'
                                             straps 0.072 um apart
tile    M6           0.288 um  5.4 um        supply pins, in the four zones
                                             outside the bands, 1 um clear of
                                             each band
SRAM    M5           0.12 um   2.16 um       seven straps across the M4 bars,
                                             1.5 um clear of the pin edge
SRAM    M6           0.288 um  5.4 um        straps over the macro to M7
top     M1, M2       0.018 um  0.54 um       rails on every row
top     M7           0.288 um  5.4 um        straps across the rows, one-cut
                                             stacks to the rails, and the
                                             tiles' M6 pins
top     M8, M9       2.0 um    5.4 um        mesh, 0.7 um between the nets'
                                             straps, M9 as the supply pins
======= ============ ========= ============= ==================================

The M7 pitch keeps every rail within about 5 um of a via stack of its net,
also where the rows end at an SRAM's halo. On M9 every 16 um bump pad covers
three straps of its net, so a pad's current does not run along a single
strap. The via arrays from M2 and M6 up to M7 and from M8 to M9 take a wider
cut pitch than the grid generator's default, whose V6 cuts break the DRC
deck's spacing and whose V8 arrays fail sign-off's wire check. The drop was
split over the grid's parts on the second full pass's layout by making one
part ideal at a time: the rails, the stacks, M7 and the mesh each took 0.5
to 0.9% of its 2.93% (run record Top power grid and edge rows). The band's
M3 to M6 carry no straps outside the SRAMs' own grids, so that the row bus
keeps its tracks.

``scripts/bump_sources.py`` places bump pads of 16 um on a 40 um
checkerboard over the routed top, 14 columns by 6 rows centred on the die,
VDD and VSS alternating. Each pad is moved along x onto the nearest M9 strap of
its net, and it feeds the sign-off drop analysis at points 4 um apart on the
three straps under it, 42 pads and 630 points a rail. The committed
``signoff/tau_top.bumps.toml`` must equal the list that the routed top gives,
which ``make signoff`` checks.

The third full pass reads 0.69% (VDD) and 0.67% (VSS) at the top and 0.30%
in the tile, about 1.0% per rail in all, at a power of 126.0 mW at the
workload, typical corner (run record Third full pass).

Main sizes and margins
----------------------

Tile area
~~~~~~~~~

The 4-lane tile, its core sized so that the placed database read 52%,
measured 75.6 x 151.2 um. Scaling its area by the cell counts of the flow's
synthesis, 26,976 against 36,873, put the 2-lane tile at about 64 x 128 um.
Its core was then sized on the placed 2-lane database in the same way: a die
63.882 um wide (1,183 sites of 0.054 um) reads 52.1% placed, against 51.4%
at 64.26 um (run record Placement at two lanes). The die is twice as high,
127.764 um. With the core margin of 1.08 um the core is 61.722 um wide and
125.55 um high, 465 rows of 0.27 um.

A window column slice is 61.722 / 16 = 3.858 um wide, room for two
``SDFHx1`` (1.35 um) side by side. The window's 22% of the core height is
102 rows, so the slice script puts the 90 registers of a full column one to
a row and spreads them over the window's height. A lane stripe is 30.861 um
wide, and stage 1, its largest, takes 491 registers three to a row.

Top outline
~~~~~~~~~~~

``scripts/top_outline.py`` derives the outline from the tile's abstract and
four settings in ``flow/top/config.mk``:

=================================== ==============================================
Size                                Derivation
=================================== ==============================================
Tile pitch                          63.882 + 8.0 (``TOP_CHANNEL``) = 71.882 um,
                                    rounded to 166 steps of the 0.432 um grid,
                                    71.712 um
Channel between tiles               71.712 - 63.882 = 7.830 um
Width                               2 x 1.296 (``TOP_EDGE_MARGIN``) + 7 x 71.712
                                    + 63.882 = 568.458 um, a whole number of
                                    sites
Height                              2 x 0.54 (core inset) + 90.0
                                    (``TOP_BAND_HEIGHT``) + 127.764 + 8.0
                                    (``TOP_STRIP_HEIGHT``) = 226.844 um, rounded
                                    up to 841 rows, 227.070 um
Core                                0.54 um inside the die on every side
Tile row                            90.720 to 218.484 um, the highest row
                                    boundary that leaves the strip above it
Logic band                          0.54 to 90.72 um, 90.18 um high
AXI strip                           218.484 to 226.53 um, 8.05 um high
Spine gap                           SRAM top 84.576 um to the tile row,
                                    6.144 um
=================================== ==============================================

The 0.432 um step is on both the site grid and the M5 track grid, so every
tile's pins stay on tracks. The edge margin of 1.296 um, three steps, is
smaller than the core inset and the tiles' row halo together
(0.54 + 1.08 = 1.62 um), so no row is left between an outer tile and the
core's edge, where it could miss the straps of one supply. The band's 90 um
hold the upright 84 um SRAMs with the spine's gap above them.

Row bus and logic band
~~~~~~~~~~~~~~~~~~~~~~

The tiles take 8 x 160 = 1,280 row-data pins. 80 of them (columns -4 to -1
of tile 0 and 64 to 67 of tile 7) are tied to zero, and the other 1,200 are
driven from the 640 row-bus bits. A bit moves east or west by up to about
100 um between its SRAM's logic column and its tiles, which adds at most
about ``1200 * 100 / 570 = 210`` wires across any north-south cut of the
band.

The feeder's write data travels east along the band as well. At the cut just
east of SRAM 0, 512 write bits cross, falling by 128 at each SRAM after it.
The worst cut therefore carries about 720 wires. Over an upright SRAM, M1 to
M4 are blocked, so such a cut is crossed on M6 over the SRAM, about
``84 / 0.064 = 1,310`` tracks before the SRAM's M6 power straps take their
share, and on M4 and M6 in the 6.1 um gap above it. Over each tile the three
M6 bands give the top ``3 * 13.95 / 0.064 = 654`` more tracks.

Pin counts
~~~~~~~~~~

=============== =========================================================== =====
Edge            Pins                                                        Count
=============== =========================================================== =====
tile south      ``row_data`` 160, row strobes 3, ``offset_data`` 96,        329
                offset strobes 2, ``chain_in`` 33, ``chain_out`` 33,
                ``clk``, ``rst_n``
tile north      configuration 52, ``tile_index`` 3, ``scan_enable``,        96
                ``scan_in`` 20, ``scan_out`` 20
SRAM pin edge   ``rd_out`` 128, ``wd_in`` 128, ``addr_in`` 8, ``clk``,      267
                ``ce_in``, ``we_in``
top west        ``tower_*`` 322, ``rst_n``                                  323
top east        ``cand_*``                                                  34
top north       AXI 106, both clocks, ``axi_rst_n``, ``scan_enable``,       434
                ``scan_in`` and ``scan_out`` of 162 chains
top south       ``scan_in`` and ``scan_out`` of 15 chains                   30
=============== =========================================================== =====

The tile's south pins are spread over its width less 2 um at each corner,
59.882 um, so they stand 0.182 um apart, about four M5 tracks (48 nm) per
pin. The SRAM's 267 pins, 0.288 um apart within a bus, spread over the whole
of its 84 um west edge, so each SRAM's registers need a logic column as tall
as the SRAM beside that edge. The top's west pins stand 0.24 um apart on M4
between the south edge and the tile row.

Timing margins
~~~~~~~~~~~~~~

============================== ================================================
Margin                         Derivation
============================== ================================================
Latency, 2 lanes               384 - 374 = 10 cycles, after a short event
Latency, 4 lanes               224 - 222 = 2 cycles, after a short event of
                               15 beats that ends at its time-out
                               (``+test=short_latency``)
Readout per event, 2 lanes     336 - 320 = 16 cycles
Readout per event, 4 lanes     168 - 160 = 8 cycles
SRAM read path (estimate)      891 - 27 - 240 = 624 ps for the wire to the row
                               register beside the SRAM and its setup
Scan capacity                  20 x 300 = 6,000 flops per tile against 4,928
                               in the quick count, 16 x 300 = 4,800 in the
                               top's ``clk`` domain against about 4,250, 300
                               in its ``axi_clk`` domain against 141
============================== ================================================
