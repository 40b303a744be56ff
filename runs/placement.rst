Placement at two lanes
======================

The tile was placed at ``LANES = 2`` with 20 scan chains, and the top was
placed with the placed tile's own abstract and timing views. Both levels
stop after global placement, repair and legalization, so the timing below
uses ideal clocks and placement parasitics.

Tile
----

You build and check the tile with ``make tile-place tile-check tile-timing
tile-route-estimate tile-abstract tile-picture`` (``NUM_CORES=8``). The die
width was set so that utilization on the placed database, taps included,
reads 52%. The floorplan held 4,061 um2 at the old width of 75.6 um, so the
first two-lane run used 64.26 um. It read 51.4% and was scaled once:

============ ============== ============ ============
Die width    Cell area      Cells        Utilization
============ ============== ============ ============
64.26 um     4,032.7 um2    27,695       51.39%
63.882 um    4,036.1 um2    27,736       52.08%
============ ============== ============ ============

::

    check: PASS utilization: 52.08% of the core (4036.1 um2 in 27736 cells), target 52.0 +- 1.0
    check: PASS lane_slices: 1868 pipeline registers in 2 lanes, 0 outside their stripe
    18 passed, 0 failed
    timing: slow worst setup slack 65.0 ps, TNS 0.0 ps, 0 failing endpoints
    timing: fast worst hold slack 14.4 ps with ideal clocks
    Total           985299        372500           37.81%             0 /  0 /  0

The worst setup path runs from ``stage4_radius_q`` to ``stage5_cone_q`` in
lane 0, a carry chain of MAJx2 cells. Global routing ended without overflow
after two extra iterations (261,720 um of wire).

Each lane now tests seed columns ``l``, ``l + 2``, ``l + 4`` and ``l + 6``
in its four slots, and reads window columns ``l`` to ``l + 14``. Both lanes
therefore span the window, and their stripes stand in lane order, each half
the core wide: lane 0 from 1.08 to 31.94 um and lane 1 from 31.94 to
62.80 um, stages 1 to 7 stacked upward from the window's top at 28.70 um.
This was confirmed from the slice placement's own log lines, from the
check's ``lane_slices`` line above, and in the picture (lane 0 red, lane 1
orange, window blue). The stage 8 registers carry the lane's output port
names (``cand_et``, ``cand_isolated``), so the slice placement does not find
them and leaves them to global placement, as it did at four lanes.

Top
---

You build the top with ``make top-place top-timing top-check top-picture``
(``TOP_CORES=8``). The outline follows the tile: 570.186 x 227.070 um, with
channels of 7.83 um between tiles. Every floorplan check passed (19 of 19).

::

    timing: slow WNS -129.7 ps, TNS -1049.0 ps, 16 failing endpoints
    timing: fast worst hold slack -12.7 ps with ideal clocks, at u_event_buffer.g_sram[1].u_sram.u_macro/wd_in[54]
    timing: u_axi_regs enable -> u_axi_regs event_count                          12 endpoints, worst  -129.7 ps
    timing: u_feeder tower_data -> u_feeder quad                                  4 endpoints, worst   -23.8 ps
    timing: 35799 cells, 3621.5 um2 of cells with taps, 72317.0 um2 of macros, core 128612.3 um2
    timing: utilization 59.0% of the core with macros, 6.4% of the area left to cells, SLVT 2.4% of cells

The top misses the -45 ps target. Its worst path starts at the AXI control
register ``enable`` (axi_clk) in the north strip at the middle of the die,
runs down to the feeder's event logic in the band (about 210 um), and back
up to the 32-bit ``event_count_q`` increment in ``u_axi_regs`` (another
210 um), whose carry is a chain of ten OR cells. The two wires take about
260 ps. The stage is in the RTL: the counter's enable (the feeder's
``event_closed``) is combinational from a register in the other clock's
domain, and registering it once in the core domain removes the return wire
from the cycle. The second group stays inside the feeder, from
``tower_data_q`` to the quad sums.

The RTL was then changed in two places: the feeder copies ``ENABLE`` into
the core domain next to its framing logic, and the status logic registers
the event pulses before its counters. Neither wire now crosses the die
twice in one cycle. The testbench's ten runs still pass. The top was placed
again from synthesis:

::

    timing: slow WNS -17.8 ps, TNS -68.9 ps, 8 failing endpoints
    timing: fast worst hold slack -12.7 ps with ideal clocks, at u_event_buffer.g_sram[0].u_sram.u_macro/wd_in[21]
    timing: u_median read_bank -> u_median select                                 8 endpoints, worst   -17.8 ps
    timing: 35270 cells, 3535.7 um2 of cells with taps, 72317.0 um2 of macros, core 128612.3 um2
    timing: utilization 59.0% of the core with macros, 6.3% of the area left to cells, SLVT 4.5% of cells

=============================== ====================== ======================
Top, slow corner                Before                 After
=============================== ====================== ======================
WNS                             -129.7 ps              -17.8 ps
TNS                             -1,049.0 ps            -68.9 ps
Failing endpoints               16                     8
Worst group                     ENABLE to event count  median bank read
=============================== ====================== ======================

The remaining misses lie inside the median selector, from the read bank to
the select of the insertion array, and are within the -45 ps target at
placement. The placed top passed its floorplan check again (19 of 19).
A global route of the placed top (``make top-route-estimate``) ended without
overflow after nine extra iterations, using 7.87% of the tracks:

::

    Total          9185184        723183            7.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 456400 um

The core reset from ``u_core_reset_sync`` reaches ``g_tile[7].u_tile/rst_n``
with 200.0 ps to spare, and the feeder-to-median path
(``u_median.g_bank[0].entry_q``) has +18.8 ps. Hold at the fast corner with
ideal clocks is -12.7 ps at the SRAMs' ``wd_in`` pins, which the flow repairs
only after the clock tree is built.

Summary
-------

=============================== ====================== ======================
Figure                          Tile                   Top
=============================== ====================== ======================
Die                             63.882 x 127.764 um    570.186 x 227.070 um
Cells (taps included)           27,736                 35,270
Cell area                       4,036.1 um2            3,535.7 um2
Utilization                     52.08%                 59.0% with macros
SLVT share of cells             15.7%                  4.5%
Setup WNS / TNS, SS             +65.0 / 0 ps           -17.8 / -68.9 ps
Hold, FF, ideal clocks          +14.4 ps               -12.7 ps
Global route overflow           0                      0 (after 9 extra passes)
=============================== ====================== ======================

Early sign-off
--------------

The tile's early run first failed ``sdc``, because its configuration gave no
port budgets. The budgets of its constraints were added to the tile's
sign-off configuration for both modes:

================================ ====================== ======================
Check (tile, early)              Before                 After
================================ ====================== ======================
sdc                              16 of 20, FAIL         20 of 20, PASS
constrained, exceptions          PASS                   PASS
verdict                          SIGNOFF FAIL           SIGNOFF PARTIAL
================================ ====================== ======================

The top's early run stopped at ``sdc``, ``constrained`` and ``exceptions``
with "a macro's lib has no entry for TT, typical or typical". The tile flow
now writes a typical timing view as well (``TYPICAL_LIB_FILES``), and the
top's sign-off configuration names it. The top then passed every check that
an early run makes:

::

    PASS  constrained  19 of 19 items passed, 76 s
            note: 160 scan pins have no driver yet, which only an early run allows: scan_out[100], scan_out[101], scan_out[102] and 157 more
    PASS  sdc          23 of 23 items passed, 77 s
    SIGNOFF PARTIAL tau_top (not signed off): 5 passed; ...

The 160 undriven scan outputs are the tiles' chains, which are not stitched
through the tiles yet.

Not checked
-----------

The top's global route estimate was not run, and neither was any fix of the
top's failing paths. Adding the typical corner to the tile's settings made
make rebuild the tile from synthesis. The rebuild gave the same figures
(52.08%, +65.0 ps, +14.4 ps, 18 of 18 checks), but the top was placed with
the slow and fast views of the first build, while its early sign-off read
those of the rebuild.
