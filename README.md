Vavau-TAU
=========

Vavau-TAU is the isolated tau finder of a Level-1 calorimeter trigger, built
as one hard macro in the ASAP7 kit for a 1.122 GHz core clock. Each event is
a 64 (eta) by 72 (phi) grid of 10-bit tower energies that arrives in 144
beats of 320 bits. The block sums 8 x 8 regions, takes their lower median as
the pileup density, stores the event in five 256x128 SRAMs and streams it
row by row to eight identical tiles. Each tile finds local maxima in its
eight eta columns, forms ring sums out to radius 4, picks a cone radius,
subtracts the pileup, tests isolation and keeps its 12 best candidates. A
merge chain through the tiles sends the event's 12 best candidates as 32-bit
words. An AXI4-Lite slave holds the thresholds and reports status.

One hardened tile (`tau_tile`) is placed eight times under the top level
(`tau_top`), which also holds the feeder, the median selector, the event
buffer, the row bus, the AXI slave and the candidate output.

![Routed tile](runs/tau_tile_routed.png)

The routed tile, 63.9 x 127.8 um, from the flow's final report (run record
First full pass). The three gaps between the groups of M6 straps are the
bands kept open for the top's wires.

Status
------

Both levels are laid out from the committed scripts; neither is signed off.
The tile is routed to GDS and has had a whole `signoff run`. The top has its
scan chains, clock trees and global routing; its detailed routing was running
when this pass ended, so its GDS, its whole `signoff run`, flat timing and
the clock report were not reached. The rows below say what was measured.

The RTL is frozen at commit 93c7dca. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message.

The tile's figures come from its whole run in `make signoff` on commit
149a7ee, the top's from the flow stages of that run, and the own checks from
the same databases (run record First full pass). CI (`make ci`) passed on a
clean clone of commit 140beaf and again of commit 15f9baf (later commits change
documents, `signoff/pending` and the picture target only).

The tile's whole run reads `SIGNOFF OPEN`: 24 checks pass, among them
slack in both modes at SS, TT and FF, clocks, DRC, LVS, equivalence, the
gate-level bench and crossings, and three items stand in `signoff/pending`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the 12 testbench runs matches, RTL and the tile's final netlist | `signoff run` (bench, gatesim) | met |
| Latency, last beat to last word | 384 cycles at 2 lanes (locked: 224, the 4-lane figure) | 367 (workload), 373 (after a short event) | testbench `+test=workload`, `+test=early` | 2-lane bound met; locked goal open, `signoff/pending` |
| Event spacing | 336 cycles at 2 lanes (locked: 168, the 4-lane figure) | 336 | testbench `+test=workload` | 2-lane goal met; locked goal open, `signoff/pending` |
| Coverage | 90% of lines and branches at both levels | tile 100% and 97.2%; top 99.7% and 98.1% (CI on commit 140beaf) | `signoff run` (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93% and 95% (whole run); top 87% and 75% (`--only bench,mutants` on commit 7824284) | `signoff run` (mutants) | met |
| Tile setup and hold | met at SS and FF, both modes, 5% OCV | setup +5.4 ps (func, SS), hold +6.2 ps (func, FF) | `signoff run` on the tile | met |
| Tile clock | port registers within 30 ps of the mean | latency 292 ps, skew 48 ps, port skew 26 ps (SS) | `signoff run` (clocks) | met |
| Tile utilization | 52% placed, routed recorded | 52.07% placed, 58.20% routed | `make check-utilization` | met |
| Tile routing and DRC | no violation | 0 router violations, 0 DRC (12,309 markers of stock-block rules not judged) | `signoff run` (routing, drc) | met |
| Tile static IR drop | 0.5% per rail (the tile's share) | 0.58% VDD and VSS at 10.79 mW | `signoff run` (ir) | open, `signoff/pending` |
| Scan ports | a buffer at every port | 18 tile `scan_out` ports meet their last flop directly | `signoff run` (electrical) | open, `signoff/pending` |
| Scan chains | at most 300 flops, no mixed clocks, none ending on a synchronizer's first stage | tile 20 chains of 246 or 247; top 15 of 272 or 273, 1 of 166 (`clk`) and 1 of 141 (`axi_clk`), and 160 through the tiles; all 43,822 flops shift through | `make check-scan`, `make gate-scan-tile gate-scan-top` (top after its tree) | met |
| Four-state run | no control output unknown after reset | none, on the tile's final and the top's post-tree netlists; one event matches the model | `make gate-xstate` | met |
| Random starts | the design recovers from any flop state by reset | two random starts, all flops at 1 and all at 0: outputs defined after reset, one event matches the model | `make gate-random` | met |
| SLVT share | at most 25% of cells | tile 14.8%, top 4.6%, whole macro 13.7% | `make check-slvt` (top after its tree) | met |
| Slice containment | every window and lane register in its slice | 1,280 window and 1,868 lane registers, none outside | `make check-slices` | met |
| Top clock trees | `clk` balanced against the tiles' insertion; SRAMs on the register tree; `axi_clk` delayed to `clk` | `clk` about 755 ps deep at SS; SRAMs within 11 ps of their targets; `axi_clk` mean 764 ps against 755 ps | `make top-cts` (flow log) | built; hold open |
| Top hold after the tree | no violation | 7,940 hold buffers (`make check-hold`); -110.8 ps and 7.3 ns TNS left, at scan hops between gate branches | `make top-cts` (flow log, placement parasitics) | open, `signoff/pending` row `tau_top:slack` |
| Top global routing | no overflow | 0 overflow, 511,434 um | `make top-grt` | met |

Known weaknesses
----------------

- The SRAM macro has a typical timing view only, so every figure that
  rests on it (its read path, its hold at the fast corner) is an estimate,
  timed with a 10% derate.
- The top's clock tree runs about 755 ps deep at SS, because the tree
  builder puts the tiles and the top's 14 clock gates on one macro tree
  across the 570 um die and balances the gated branches only coarsely. The
  SRAMs and the `axi_clk` root are brought to it by delay chains of up to 28
  buffers, and hold repair adds thousands of buffers (run record First full
  pass).
- The flow's own repair at the tile still times the setup of `scan_enable`
  at the core period, so part of its effort goes to paths that sign-off
  holds constant (`func`) or times at 10 ns (`shift`).
- The scan chains are stitched after the flow buffers the ports, so the scan
  ports meet their first and last flops without a buffer.
- The tile's supply straps on M6 alone keep its static drop at 0.58%, over
  its 0.5% share.
- The gate-level scan shift runs both clocks in phase, so it would not see a
  chain that mixes the two domains; `make check-scan` traces that in the
  database instead.
- The tile's list orders two candidates of equal ET by their arrival, which
  is exact only because seeds arrive in phi, then eta order.
- The merge unit ignores west words that arrive before its own hand-over,
  which is safe because every tile hands over in the same cycle.
- The configuration and offset sets in the tile have no reset; the top
  writes both for every event before the tile uses them.
- Mutants that survive the testbench, within the bars (top: `signoff run
  --only bench,mutants` on commit 7824284, 26 of 30 and 15 of 20; tile: CI on
  commit 140beaf, 29 of 30 and 19 of 20): at the top, a bit of the
  short-event zero-row compare, the tile's offset write strobe inverted (the
  offset bus holds its value between writes), two list compares, the event
  buffer's tail load and readout start terms, the lost reset of the feeder's
  flush flag, the window gate's reset term and the configuration write
  stage. The AXI write decode compare held true, which survived before, is
  now caught by the commit run, which stages odd values in every register
  without a commit and reads every register back after each write. The
  sampled mutants differ between runs, so the figures move by a few points
  (the tile's whole run caught 28 of 30).
- At 2 lanes a slot tests two adjacent seed columns and so holds at most
  one seed: the list's second insertion port, needed at 4 lanes, is never
  used, and its mutants survive for that reason.
- The 4-lane build is simulated but not placed.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the design: function, pipeline, latency, clocks, resets, modes, floorplan, power |
| doc/interface.rst | ports, candidate word, AXI4-Lite registers, resets, colliding requests, tile ports |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| runs/ | run table (`runs/index.rst`) and records: lane count, SRAM orientation, placed figures, scan stitching and clock trees, the first full pass, pictures |

Tools
-----

The flow uses the tools installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD, OpenSTA and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout and its Python module, Python 3, GNU make,
ImageMagick (`convert`, for the pictures only) and the ASAP7 platform of the
flow. The sign-off command `signoff` judges the design; only its
`SIGNOFF PASS` is signed off.

Test command
------------

```
make ci
```

It runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`,
the reference model's test, the tile flow through placement with its
floorplan and scan check, and `signoff run --early` on the placed tile and on
the top synthesized against the placed tile's views.

`make signoff` builds both levels to GDS, the tile's views (abstract LEF with
the M6 bands open, Liberty at SS, TT and FF, each written in a session of its
own) and the top's bump list, runs `signoff run` on the tile beside the top's
layout and then on the top, and then the project's own checks: `make checks`
(utilization, SLVT share, slice containment, scan chains traced in the
database, clock arrival and skew, hold buffers at the top, flat timing of the
top with the eight tiles at SS and FF), `make power-levels`, and the
gate-level runs `make gate-scan-tile gate-scan-top gate-xstate gate-random`.
In the first full pass the tile's layout took about 95 minutes at 8
threads (61 of them in detailed routing) and its whole run 26 minutes, and
the top's layout through global routing about 45 minutes. Each stage reruns
only when the content of its inputs changes.

Other targets: `make bench`, `make model-test`, `make tile-place tile-cts
tile-route tile-final tile-abstract tile-check`, `make top-place top-cts
top-route top-final top-check top-bumps`, `make pictures`.

`build/` holds every generated file and may be a link to a cache folder.
