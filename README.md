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
Second full pass). The three gaps between the groups of M6 straps are the
bands kept open for the top's wires.

![Routed top](runs/tau_top_routed.png)

The routed top, 570.2 x 227.1 um, from the flow's final report of the same
pass: the eight tiles in a row over the logic band, the five SRAMs standing
upright along the south edge, and the M7 to M9 mesh over both.

Status
------

The tile is signed off: its whole `signoff run`, started by `make signoff`
on commit fb2786a, reads `SIGNOFF PASS` with all 26 checks passing. The top
is routed to GDS with no router violation and is not signed off. Its whole
run on the same commit finds setup and hold misses, a stale allow entry
(removed since), port registers outside
the clock check's window, slew misses on data nets, static drop over its
share, a GDS merge fault (found by LVS and DRC, fixed in the flow since; LVS
and DRC pass on the rebuilt GDS) and a gate-level start-up fault; each open item
stands in `signoff/pending` with its figure. `make signoff` ran to its end:
7 of its 10 steps passed, and the top's run, the own layout checks (clock
skew, hold buffers, flat timing) and the power comparison failed; the last
passes since its script was fixed. The rows below say what was measured and
where.

The RTL is frozen at commit 93c7dca. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message.

The tile's figures and the top's sign-off figures come from `make signoff`
on commit fb2786a, and the top's flow figures from the build of that commit
(run record Second full pass). CI (`make ci` through `.ci/run`) passed on clean clones of commit 56c00d1
and commit af9672b, in about 20 and 27 minutes; the commits after af9672b
change documents and `signoff/pending` only.

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the 12 testbench runs matches, RTL and the tile's final netlist | `signoff run` (bench, gatesim) | met |
| Latency, last beat to last word | 384 cycles at 2 lanes (locked: 224, the 4-lane figure) | 367 (workload), 373 (after a short event) | testbench `+test=workload`, `+test=early` | 2-lane bound met; locked goal open, `signoff/pending` |
| Event spacing | 336 cycles at 2 lanes (locked: 168, the 4-lane figure) | 336 | testbench `+test=workload` | 2-lane goal met; locked goal open, `signoff/pending` |
| Coverage | 90% of lines and branches at both levels | tile 100% and 97.2%; top 99.7% and 98.1% (CI on commit 56c00d1) | `signoff run` (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93% and 95%; top 87% and 75% (CI on commit 56c00d1) | `signoff run` (mutants) | met |
| Tile setup and hold | met at SS and FF, both modes, 5% OCV | setup +0.8 ps (func, SS), hold +10.3 ps (func, FF) | `signoff run` on the tile | met |
| Tile clock | port registers within 30 ps of the mean | latency 314 ps, skew 36 ps, port skew 21 ps (SS) | `signoff run` (clocks) | met |
| Tile utilization | 52% placed, routed recorded | 52.26% placed, 58.55% routed | `make check-utilization` | met |
| Tile routing and DRC | no violation | 0 router violations, 0 DRC (19,827 markers of 13 stock-block rules not judged; the deck ran on 36 of the die's 91 windows) | `signoff run` (routing, drc) | met |
| Tile static IR drop | 0.5% per rail (the tile's share) | 0.30% (2.1 mV) at 10.89 mW | `signoff run` (ir) | met |
| Scan ports | a buffer at every port | a buffer at every port of both levels (the top's electrical check fails on slew alone, its six failing items are the slew items) | `signoff run` (electrical) | met |
| Scan chains | at most 300 flops, no mixed clocks, none ending on a synchronizer's first stage | tile 20 chains of 246 or 247; top 15 of 272 or 273, 1 of 166 (`clk`) and 1 of 141 (`axi_clk`), and 160 through the tiles, all traced clean in the final databases; all 43,822 flops shift through the final netlists | `make check-scan`, `make gate-scan-tile gate-scan-top` | met |
| Four-state run | no control output unknown after reset | none, on the tile's and the top's final netlists; one event gives the model's 12 words | `make gate-xstate` | met |
| Random starts | the design recovers from any flop state by reset | two random starts, all flops at 1 and all at 0, on the final netlists: outputs defined after reset, one event matches the model (4 runs) | `make gate-random` | met |
| SLVT share | at most 25% of cells | tile 14.3%, top 4.0%, whole macro 13.1% | `make check-slvt` (final databases) | met |
| Slice containment | every window and lane register in its slice | 1,280 window and 1,868 lane registers, none outside | `make check-slices` (final tile) | met |
| Top clock trees | `clk` balanced against the tiles' insertion; SRAMs on the register tree; `axi_clk` delayed to `clk` | `clk` mean 796 ps at SS; SRAMs within 11 ps of their targets; `axi_clk` mean 789 ps; candidate output registers about 120 ps late | `make top-cts` (flow log) | built; port registers open |
| Top hold after the tree | no violation | 10,254 hold buffers (`make check-hold`, bar 1,600); -86.3 ps and 6.7 ns TNS left, on scan hops into the candidate output registers | `make top-cts` (flow log, placement parasitics) | open, `signoff/pending` |
| Top routing | no overflow, no violation | global: 0 overflow, 525,375 um; detailed: 0 violations after 40 iterations, 466,043 um, 91 minutes at 12 threads | `make top-route` | met |
| Top setup and hold | met at SS and FF, both modes, 5% OCV | setup -101.6 ps (func, SS, 64 endpoints); hold -97.5 ps (func, FF, 918 endpoints, 18.4 ns in all) | `signoff run` on the top (slack) | open, `signoff/pending` |
| Top clock | port registers within 5% of the period (44.6 ps) of the mean | up to 114 ps (`u_cand_out.cand_data[31]` at 887 ps against 773 ps, SS); clock pin slew 155.5 ps at TT on 28 pins against 60 ps | `signoff run` (clocks) | open, `signoff/pending` |
| Top slew | Liberty's and the SDC's limits | 82 pins over 0.32 ns at SS, worst 0.604 ns | `signoff run` (electrical) | open, `signoff/pending` |
| Top static IR drop | 2.5% per rail (the top's share), fed at 42 bump pads a rail | 2.93% VDD, 3.00% VSS | `signoff run` (ir) | open, `signoff/pending` |
| Top LVS | the GDS's cells drawn as their libraries, metal traced to the cells' pins | the whole run's GDS drew `tau_tile` with every standard cell twice (GDS merge); the GDS rebuilt with the reduced tile copy passes (`--only lvs,structure`, 1 of 1 checks beside structure) | `signoff run` (lvs) | met on the rebuilt GDS |
| Top gate-level bench | every run passes on the synthesized and final netlists | 0 of 24: from seed and all-ones starts the tile's merge unit asserts at time 0 | `signoff run` (gatesim) | open, `signoff/pending` |
| Top DRC | no class of marker beyond a stock block's | whole run: 738 M4.AUX.3, 8,044 M4.S.1 and 17,624 M4.W.3 markers on the tiles' grid via stacks, from the GDS merge's via name clash; the rebuilt GDS passes (`--only drc`, 267 of 1,334 windows, 135,574 markers in 19 stock-block rules not judged) | `signoff run` (drc) | met on the rebuilt GDS |
| Top power | recorded | 142.9 mW (workload, typical), of it 87.1 mW in the eight tiles at their own run's 10.89 mW and 46.2 mW in the five SRAMs (Liberty and the 6 mW allowance each) | `signoff run` (power) | recorded |
| Tile current at the top | each tile counted with its own run's power | macro load 133.304 mW against 133.304 mW from the tile's run and the SRAMs | `make power-levels` | met |
| Flat timing of the top with its eight tiles | setup and hold met at SS and FF | SS: setup -101.5 ps, hold -128.0 ps; FF: hold -97.7 ps (20.7 ns in all); tile row inputs +137.0 ps (SS) and +21.5 ps (FF); SRAM inputs +15.4 ps (SS) and -24.0 ps (FF) | `make check-flat` | open, `signoff/pending` |
| Clock skew and crossing offset (own report) | skew at most 89 ps; `clk` and `axi_clk` registers within 30 ps on crossings | tile 41.9 ps (SS), 38.6 ps (FF); top `clk` 197.6 ps (SS), 166.6 ps (FF); `axi_clk` to `clk` -55.2 ps at SS, `clk` to `axi_clk` -69.9 ps at FF | `make check-clocks` | tile met; top open, `signoff/pending` |

Known weaknesses
----------------

- The SRAM macro has a typical timing view only, so every figure that rests
  on it (its read path, its hold at the fast corner) is an estimate, timed
  with a 10% derate.
- The top's `clk` tree runs about 790 ps deep at SS. The tiles need their
  clock about 260 ps early, so the tree builder delays its register tree
  behind a chain of delay buffers, and builds that tree as one H-tree over
  the band whose east end (the candidate output registers) hangs on a 330 um
  chain of wire buffers and arrives about 120 ps late. The balancing step
  after the tree brings most port registers within 20 ps of the mean, but
  leaves the candidate output registers, three leaves of tower input
  registers and three gated leaves where no tree buffer within 80 um arrives
  early enough, and hold repair stops at -86 ps on scan hops into them (run
  record Second full pass).
- The tile's hold repair after its tree added 3,436 buffers, against 463 in
  the first pass, for reasons not found; its tree's branches agree within 15
  ps.
- Tile 7's row halo leaves an unfed sliver of rows at the core's east edge.
  The final stage removes its filler cells and rails; the floorplan should
  not make it.
- Repair after global routing is skipped at the top, so the top's hold after
  routing rests on the repair after its tree.
- The tile merge unit's assertion that no list arrives during a merge does
  not wait for the first reset. At the top, whose gate-level runs simulate
  the tile as its RTL and start the top's reset synchronizer at random, it
  stops every run from random and all-ones starts at time 0.
- The top's static drop (2.93% and 3.00% against 2.5%) is worst in the band
  beside SRAM 1; its cause was not looked into.
- Post-route slew (82 pins over 0.32 ns) is unrepaired at the top, since
  repair after global routing is skipped there.
- The gate-level scan shift runs both clocks in phase, so it would not see a
  chain that mixes the two domains; `make check-scan` traces that in the
  database instead.
- The tile's list orders two candidates of equal ET by their arrival, which
  is exact only because seeds arrive in phi, then eta order.
- The merge unit ignores west words that arrive before its own hand-over,
  which is safe because every tile hands over in the same cycle.
- The configuration and offset sets in the tile have no reset; the top
  writes both for every event before the tile uses them.
- Mutants that survive the testbench, within the bars (CI on commit 56c00d1:
  top 26 of 30 and 15 of 20, tile 28 of 30 and 19 of 20): at the top, a bit
  of the short-event zero-row compare, the tile's offset write strobe
  inverted (the offset bus holds its value between writes), two list
  compares, the event buffer's tail load and readout start terms, the lost
  reset of the feeder's flush flag, the window gate's reset term and the
  configuration write stage. The AXI write decode compare held true, which
  survived before, is now caught by the commit run, which stages odd values
  in every register without a commit and reads every register back after
  each write. The sampled mutants differ between runs, so the figures move
  by a few points (the tile's whole run caught 29 of 30).
- At 2 lanes a slot tests two adjacent seed columns and so holds at most one
  seed: the list's second insertion port, needed at 4 lanes, is never used,
  and its mutants survive for that reason.
- The 4-lane build is simulated but not placed.

Documents
---------

| document | contents |
|---|---|
| doc/specification.rst | the design: function, pipeline, latency, clocks, resets, modes, floorplan, power |
| doc/interface.rst | ports, candidate word, AXI4-Lite registers, resets, colliding requests, tile ports |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| runs/ | run table (`runs/index.rst`), records (lane count, SRAM orientation, placed figures, scan stitching and clock trees, the first and second full passes), sign-off figures (`runs/signoff.csv`) and pictures |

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
In the second full pass the tile's layout took about 95 minutes at 8
threads (66 of them in detailed routing) and its whole run 20 minutes. The
top's synthesis, floorplan and placement (about 15 minutes at 6 threads) ran
while the tile was routed, from the tile's views after its clock tree; its
tree and global routing took 21 minutes, its detailed routing 91 minutes at
12 threads and its final stage 10 minutes. Each stage reruns
only when the content of its inputs changes.

Other targets: `make bench`, `make model-test`, `make tile-place tile-cts
tile-route tile-final tile-abstract tile-check`, `make top-place top-cts
top-route top-final top-check top-bumps`, `make pictures`.

`build/` holds every generated file and may be a link to a cache folder.
