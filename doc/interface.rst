Vavau-TAU interface
===================

Vavau-TAU receives one calorimeter event at a time as a stream of tower
beats, finds the isolated tau candidates in it and sends the twelve best as
32-bit words. An AXI4-Lite slave holds the thresholds and reports status.
This page lists what you see at the ports of ``tau_top`` and of the tile
``tau_tile``, and what the block does when requests meet.

Clocks and timing conventions
-----------------------------

``clk`` runs at 1.122 GHz (period 0.891 ns). ``axi_clk`` runs at half that
rate, and every rising edge of ``axi_clk`` coincides with a rising edge of
``clk``. Both clocks come from one divider outside the block and are timed
together. Every port is sampled or launched on the rising edge of its clock.
A cycle in this page is a ``clk`` cycle unless it says otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by 2
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``tower_valid``
     - in
     - 1
     - clk
     - A beat is present
   * - ``tower_start``
     - in
     - 1
     - clk
     - The beat is the first of an event (read only with ``tower_valid``)
   * - ``tower_data``
     - in
     - 320
     - clk
     - 32 towers, tower ``i`` in bits ``10i+9:10i``
   * - ``cand_valid``
     - out
     - 1
     - clk
     - A candidate word is present
   * - ``cand_last``
     - out
     - 1
     - clk
     - The word is the twelfth of its event
   * - ``cand_data``
     - out
     - 32
     - clk
     - Candidate word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - axi_clk
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - Read data channel
   * - ``scan_enable``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 177
     - clk or axi_clk
     - One bit per scan chain; ``scan_out`` is 0 until the chains are stitched

Every output is driven by a flip-flop. Every input goes straight to
flip-flops, except ``s_axi_bready`` and ``s_axi_rready``, which also feed the
next state of ``s_axi_bvalid`` and ``s_axi_rvalid``.

Scan chain numbering
~~~~~~~~~~~~~~~~~~~~

Chains 0 to 14 hold the top's ``clk`` flip-flops in the logic band, chain 15
its ``clk`` flip-flops in the north strip, and chain 16 its ``axi_clk``
flip-flops. Chains ``17 + 20t`` to ``36 + 20t`` pass through tile ``t``. The
pins of chains 0 to 14 are on the south edge, all others on the north edge.

Tower input
-----------

An event is a grid of 64 (eta) by 72 (phi) towers of 10 bits, unsigned, in
units of 0.5 GeV. It arrives in 144 beats. Beat ``2k`` carries eta 0 to 31 of
phi row ``k`` and beat ``2k+1`` carries eta 32 to 63. The first beat of an
event has ``tower_start`` high. Beats need not be consecutive:
``tower_valid`` may be low in any cycle.

Throughput contract
~~~~~~~~~~~~~~~~~~~

The block is built with two seed lanes per tile (``LANES`` in ``tau_pkg``).
The first beats of two consecutive events are at least 336 cycles apart,
and every beat of an event arrives within 168 cycles of the event's first
beat. Within this contract no event is lost and every event's last
candidate word leaves at most 384 cycles after its last beat. For a short
event (see Malformed events), the bound counts from the edge at which it is
closed. One block
therefore takes every twelfth bunch crossing, and a trigger runs twelve of
them in round robin.

With four lanes, a setting that the RTL also supports, the figures are 168
cycles between first beats and 224 cycles of latency, for six blocks.

Malformed events
~~~~~~~~~~~~~~~~

A ``tower_start`` is *early* when it is sampled less than 336 cycles (168 at
four lanes, ``START_SPACING`` in ``tau_pkg``) after the last ``tower_start``
that was not early. The first ``tower_start`` after the core reset is never
early, and one sampled exactly 336 cycles after the last accepted start is
accepted. Within the throughput contract no start is early, so an early start
is taken as a bit error on ``tower_start``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An early ``tower_start``
     - The start is ignored and its beat is handled as a beat without
       ``tower_start``, by the rows below. It neither closes nor opens an
       event. ``EARLY_START`` is set and ``EARLY_COUNT`` counts it, whatever
       the value of ``ENABLE``. A single early start inside a complete event
       therefore leaves that event and every later one unchanged.
   * - No 144th beat within 168 cycles of the event's first beat
     - The event is closed as a short event and processed as if its missing
       beats were zero. ``SHORT_EVENT`` is set and ``SHORT_COUNT`` counts
       it. With the first beat sampled at edge ``E``, an event still open
       after the beat sampled at edge ``E+167`` is closed at edge ``E+168``,
       and its readout can start. A beat without ``tower_start`` sampled at
       ``E+168`` is not part of it. With four lanes a ``tower_start`` sampled
       at ``E+168`` is not early. It closes the event in the same way, is
       counted once and starts the next event.
   * - A beat without ``tower_start`` after an event has closed
     - The beat is dropped. The first such beat after an event that closed
       at its 144th beat sets ``LONG_EVENT`` and is counted in
       ``LONG_COUNT``. Later ones, and every beat after a short event, are
       not counted. A ``tower_start`` that is not early ends this, so beats
       after a dropped start are not counted.
   * - A beat without ``tower_start`` while no event has been open since reset
     - The beat is dropped and nothing is counted.
   * - ``tower_start`` that is not early while ``ENABLE`` is 0
     - The start still closes an open event as above and sets the time from
       which later starts are early, but the beat is dropped and no event
       opens. Beats up to the next accepted ``tower_start`` are dropped
       without being counted.

Because accepted starts are at least 168 cycles apart, an event that misses
beats is always closed at the edge of its time-out. An early start and a ``LONG_EVENT`` beat can be one beat, and it is then
counted in both ``EARLY_COUNT`` and ``LONG_COUNT``.

Candidate output
----------------

Each event gives exactly 12 words on 12 consecutive cycles with
``cand_valid`` high. ``cand_last`` is high with the twelfth word. Words are in
descending order of corrected cone ET. Equal ET goes to the lower phi, then
to the lower eta. When the event has fewer than 12 candidates, the remaining
words are zero. ``cand_data`` and ``cand_last`` are zero in every cycle in
which ``cand_valid`` is low.

.. list-table:: Candidate word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:20
     - ``et``
     - Corrected cone ET, floored at 0 and saturated at 4095
   * - 19:13
     - ``phi``
     - Seed row, 0 to 71
   * - 12:7
     - ``eta``
     - Seed column, 0 to 63
   * - 6
     - ``isolated``
     - 1 when ``256 * annulus <= ISO_FRACTION * et``
   * - 5:4
     - ``radius``
     - Cone radius in towers, 1 to 3
   * - 3:0
     -
     - 0

A real candidate is never zero, because its radius is at least 1, even when
its ET is 0.

AXI4-Lite registers
-------------------

Addresses are byte addresses. Every register is 32 bits wide; unused bits
read as 0 and ignore writes. Writes honour ``s_axi_wstrb`` byte by byte. An
address that is not in the table, or whose bits 1:0 are not zero, returns
``SLVERR``; such a write changes nothing and such a read returns 0. A write to
``COMMIT`` or ``ERROR`` while the core reset is active also returns
``SLVERR`` and changes nothing (see Resets). Every other access returns
``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54415501
     - Block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``ENABLE``: events are accepted
   * - 0x008
     - ``SEED_THRESHOLD``
     - RW
     - 0x00000008
     - [9:0] a seed's ET must be greater than this (staged)
   * - 0x00C
     - ``CONE_THRESHOLD_1``
     - RW
     - 0x000000C8
     - [15:0] radius 2 at or above this sum of rings 0 to 2 (staged)
   * - 0x010
     - ``CONE_THRESHOLD_2``
     - RW
     - 0x00000190
     - [15:0] radius 1 at or above this sum of rings 0 to 2 (staged)
   * - 0x014
     - ``ISO_FRACTION``
     - RW
     - 0x00000033
     - [7:0] isolation fraction in units of 1/256 (staged)
   * - 0x018
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``EVENT_OPEN``, [1] ``READOUT_BUSY``, [15:8] ``SHORT_COUNT``,
       [23:16] ``LONG_COUNT``, [31:24] ``EARLY_COUNT`` (each saturates at
       255)
   * - 0x01C
     - ``ERROR``
     - W1C
     - 0x00000000
     - [0] ``SHORT_EVENT``, [1] ``LONG_EVENT``, [2] ``EARLY_START``
   * - 0x020
     - ``EVENT_COUNT``
     - RO
     - 0x00000000
     - Events closed since the core reset, wrapping at 2^32
   * - 0x024
     - ``LAST_DENSITY``
     - RO
     - 0x00000000
     - [15:0] pileup density of the last event whose median is complete,
       with 6 fractional bits
   * - 0x028
     - ``COMMIT``
     - WO
     -
     - [0] write 1 to copy the four staged registers to the active set
       (reads return 0)

``CONTROL``, the thresholds and ``ISO_FRACTION`` are in the ``axi_clk``
domain and are reset by ``axi_rst_n``. ``STATUS``, ``ERROR``, ``EVENT_COUNT``
and ``LAST_DENSITY`` are in the ``clk`` domain and are reset by ``rst_n``.

``READOUT_BUSY`` is 1 from the start of a readout until its last row is read
from the event buffer. ``STATUS``, ``ERROR`` and ``EVENT_COUNT`` show a beat
or a close at most 3 cycles after the edge that samples it, and
``LAST_DENSITY`` shows an event's density at most 20 cycles after its T.

The slave accepts one write and one read at a time. A write address and its
data are accepted together, at an edge at which ``s_axi_awvalid``,
``s_axi_wvalid`` and their ready signals are all high, once the previous
write response has been taken. A read is accepted at an edge at which
``s_axi_arvalid`` and ``s_axi_arready`` are high, once the previous read data
has been taken. A request that the master withdraws without a handshake, as
it must when ``axi_rst_n`` asserts, is not carried out and gets no response.
``s_axi_bvalid`` and ``s_axi_rvalid`` stay high until their handshake.

Every write that is answered ``OKAY`` takes effect before its response can
be taken, so a read accepted after the response returns the new value. A
read returns the register's value at the edge at which the read is
accepted.

``SEED_THRESHOLD``, ``CONE_THRESHOLD_1``, ``CONE_THRESHOLD_2`` and
``ISO_FRACTION`` are staging registers. A write or read reaches the staged
value only, and a write has no effect on events until you write ``COMMIT``.
A write to ``COMMIT`` with ``s_axi_wstrb[0]`` set and bit 0 of the data at 1
copies all four staged values to the active set at once, before its write
response is sent. Any other write to ``COMMIT`` changes nothing and returns
``OKAY``. The active set is in the ``clk`` domain, cannot be read, and is
reset by ``rst_n`` to the reset values of the staged registers.
``CONTROL.ENABLE`` is not staged and acts on every ``tower_start`` sampled
after the edge at which the write is accepted.

Each event uses the active set as it is when its readout starts, so it sees
either the whole old or the whole new committed configuration, whatever the
order of the register writes. A readout starts once the event's phi row 68
has been written to the event buffer, or a short event that never wrote it
has closed, and the previous readout has ended: at full rate 3 or 4 cycles
before the event's last beat, and within the throughput contract at most 15
cycles after it, or 20 at four lanes after a short event.

Resets
------

Both resets are asynchronous at the pins and act through two-flop
synchronizers, so each acts and ends on a clock edge of its own domain. The
clocks must run during reset, and each reset pin must stay low for at least
four edges of its domain's clock.
Number the rising edges of the domain's clock after the pin changes as 1, 2,
3 and so on. When the pin changes less than a flip-flop's setup time before
an edge, count from the next edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts from edge
     - Ends at edge
     - While active
   * - ``rst_n`` low
     - 3 (on ``clk``)
     - 3 after ``rst_n`` rises
     - Tower beats are ignored, ``cand_valid`` and ``cand_last`` are 0, the
       ``clk``-domain registers read their reset values and the active
       configuration holds its reset values. Writes to ``COMMIT`` and
       ``ERROR`` are answered ``SLVERR`` and change nothing. Every event
       whose twelfth word has not left is lost, and a stream in progress
       stops.
   * - ``axi_rst_n`` low
     - 3 (on ``axi_clk``)
     - 3 after ``axi_rst_n`` rises
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0. ``CONTROL`` and the
       staged registers hold their reset values. An access in progress is
       lost.

From edge 3 after a reset pin rises, the domain works normally. A beat
sampled at that edge is accepted, and a master that raises a valid signal in
the cycle after edge 2 has its request accepted at edge 4 or later.

Each reset acts on its own domain only. A core reset leaves the AXI
registers as they are but returns the active configuration to its reset
values, so after a core reset you must write ``COMMIT`` again to use the
staged values. The slave refuses a write to ``COMMIT`` or ``ERROR`` at every
``axi_clk`` edge that falls on ``clk`` edge 3 after ``rst_n`` falls or later,
up to ``clk`` edge 2 after ``rst_n`` rises. A ``COMMIT`` answered ``OKAY``
at edge 3 after the rise or later is in force. One accepted at edge 1 or 2
after the fall, before the reset acts, is answered ``OKAY`` and then undone
by the reset, like every earlier commit. An AXI reset leaves events in flight and the active
configuration alone, so events keep the last committed configuration until
the next ``COMMIT``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An AXI write and an AXI read of one register accepted at the same edge
     - The read returns the value from before the write.
   * - A write of 1 to an ``ERROR`` bit in the cycle in which the block sets it
     - The bit stays set.
   * - A ``COMMIT`` write while events flow
     - The new set is used by the events whose readout starts after the
       write's response. An event whose readout starts while the write is in
       progress sees either the whole old or the whole new set, and the
       order is free.
   * - A threshold or ``ISO_FRACTION`` write while events flow
     - No event sees it before the next ``COMMIT``.
   * - ``tower_start`` inside an event
     - See Malformed events.
   * - ``ENABLE`` written to 0 inside an event
     - The event completes and is sent, unless it is closed early as a
       short event. Later events are not accepted.

Tile ports
----------

The tile ``tau_tile`` is a hardened block placed eight times. Instance ``t``
handles eta columns ``8t`` to ``8t+7`` of every row and receives the 16
columns ``8t-4`` to ``8t+11``; columns outside 0 to 63 are tied to zero by
the top. Every input goes straight to flip-flops and every output comes from
a flip-flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronized core reset, active low, registered once in the tile
   * - ``tile_index``
     - in
     - 3
     - north
     - Position of the instance, tied off by the top
   * - ``row_valid``
     - in
     - 1
     - south
     - A readout row is present
   * - ``row_first``
     - in
     - 1
     - south
     - The row is the first of a readout (phi row 68)
   * - ``row_parity``
     - in
     - 1
     - south
     - Event parity of the row
   * - ``row_data``
     - in
     - 160
     - south
     - Columns ``8t-4`` to ``8t+11``, column ``j`` in bits ``10j+9:10j``
   * - ``offset_valid``, ``offset_parity``
     - in
     - 1, 1
     - south
     - Write the offset set of that parity
   * - ``offset_data``
     - in
     - 96
     - south
     - Six 16-bit offsets: cone radius 1, 2, 3 in bits 15:0, 31:16, 47:32,
       annulus radius 1, 2, 3 in bits 63:48, 79:64, 95:80
   * - ``config_valid``, ``config_parity``
     - in
     - 1, 1
     - north
     - Write the configuration set of that parity
   * - ``config_seed_threshold``
     - in
     - 10
     - north
     - As ``SEED_THRESHOLD``
   * - ``config_cone_threshold_1``, ``config_cone_threshold_2``
     - in
     - 16, 16
     - north
     - As ``CONE_THRESHOLD_1`` and ``CONE_THRESHOLD_2``
   * - ``config_iso_fraction``
     - in
     - 8
     - north
     - As ``ISO_FRACTION``
   * - ``chain_in_valid``, ``chain_in_data``
     - in
     - 1, 32
     - south
     - Sorted candidate stream from the west neighbour
   * - ``chain_out_valid``, ``chain_out_data``
     - out
     - 1, 32
     - south
     - Sorted candidate stream to the east neighbour
   * - ``scan_enable``
     - in
     - 1
     - north
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - north
     - One bit per scan chain

Row stream
~~~~~~~~~~

A readout is 80 rows, phi rows 68 to 71, 0 to 71, then 0 to 3, with
``row_first`` on the first. Rows arrive at most one every 4 cycles (one every
2 cycles at 4 lanes), with gaps of any length between them. Every row of a
readout carries that event's parity. The window's centre row is the seed
row: after the ninth row of a readout the tile tests phi row 0, and after the
80th it tests phi row 71.

Configuration and offsets
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile holds two configuration sets and two offset sets, one for each
parity. The top writes an event's configuration in the cycle in which its
first row is at the tile's pins, and its offsets when its median is ready.
The offsets must be at the tile's pins at most 2 cycles after the cycle in
which the event's ninth row is there, because the lanes apply them from
that point on. Every seed of an event uses the sets of its rows' parity.
Neither set has a reset value: the top writes both for every event before
the tile uses them.

Candidate chain
~~~~~~~~~~~~~~~

Each tile keeps its 12 best candidates of an event. Once the last seed row of
the event has left the lanes, the list is handed to the merge unit. The merge
unit starts in the first cycle in which its list has been handed over and
``chain_in_valid`` is high, and then sends exactly 12 words on consecutive
cycles with ``chain_out_valid`` high, the best 12 of its own list and the 12
words that arrive on ``chain_in_data`` in those cycles. Zero words are
padding and rank below every candidate. The top ties ``chain_in_valid`` of
tile 0 high and its ``chain_in_data`` to zero. A word takes two cycles from
``chain_in_data`` of one tile to ``chain_out_data`` of the same tile.
