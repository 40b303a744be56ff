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

The routed top of the third full pass, 568.5 x 227.1 um, drawn from its
GDS with M3 to M7 only (`make top-routed-picture`), since the M8 and M9
mesh covers the whole die: the eight tiles in a row with the M6 bands kept
open for the top, the channels between them, and the logic band with the
five upright SRAMs along the south edge.

Status
------

The tile is signed off: its whole `signoff run` on commit 46e8e15 (third
full pass) reads `SIGNOFF PASS` with all 27 checks passing, including the
outline goal of 8,162 um2. The top is routed to GDS and is not signed off.
Its whole run on commit a0b1d19 finds these misses, each in
`signoff/pending` with its figure and cause:

- hold at FF misses by 7.1 ps on one tower input (`tower_data[129]`);
- 6 pins at SS exceed the 0.32 ns slew limit (0.380 ns), all on the core
  reset's fanout;
- 65 register clock pins exceed the 60 ps clock slew limit at TT (98.6 ps),
  on leaves of local trees in the columns around SRAM 1;
- the gate-level runs stop at time 0 on a tile assertion that does not wait
  for the first reset.

Its run ends `SIGNOFF OPEN`: 25 checks pass, setup, port register skew,
static IR drop, the power grid, LVS, routing and DRC among them, and the four
open checks (gatesim, slack, clocks, electrical) hold only the misses above. Of the project's
own checks, scan shift through all 43,822 flops, the four-state run, the
random starts, utilization, SLVT share, slice containment and the chain
trace pass; the hold cell count, the flat setup of one tower input (-2.2 ps)
and the `axi_clk` crossing offset at SS (37.0 ps against 30) miss and stand
in `signoff/pending`. The RTL is frozen at commit 93c7dca.

The third full pass rebuilt the top from its floorplan with a clock
distribution built from the floorplan (run record Top clock distribution),
a power grid at the drop's causes (run record Top power grid and edge rows),
repair after global routing and an ECO after routing (run record Third full
pass). The tile was not rebuilt. CI (`make ci` through `.ci/run`) passed on
clean clones of commits 46e8e15 and 6263048, in 22 and 19 minutes; the
commit after 6263048 changes this README only.

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the testbench runs matches, RTL and both levels' netlists from reset | `signoff run` (bench, gatesim) | met |
| Latency, last beat to last word | 384 cycles at 2 lanes | 367 (workload), 373 (after a short event) | testbench `+test=workload`, `+test=early` | met |
| Event spacing | 336 cycles at 2 lanes | 336 | testbench `+test=workload` | met |
| Coverage | 90% of lines and branches at both levels | tile 100% and 97.2%; top 99.7% and 98.1% | `signoff run` (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95%; top passes (survivors listed below) | `signoff run` (mutants) | met |
| Tile outline | at most 8,162 um2 | 63.882 x 127.764 um, 8,161.8 um2 | `signoff run` (goals) | met |
| Tile setup and hold | met at SS and FF, both modes, 5% OCV | setup +0.8 ps (func, SS), hold +10.3 ps (func, FF) | `signoff run` on the tile | met |
| Tile clock | port registers within 30 ps of the mean | latency 314 ps, skew 36 ps, port skew 21 ps (SS) | `signoff run` (clocks) | met |
| Tile utilization | 52% placed, routed recorded | 52.26% placed, 58.55% routed | `make check-utilization` | met |
| Tile routing and DRC | no violation | 0 router violations, 0 DRC beyond a stock block's rules | `signoff run` (routing, drc) | met |
| Tile static IR drop | 0.5% per rail (the tile's share) | 0.30% (2.1 mV) at 10.89 mW | `signoff run` (ir) | met |
| Scan chains | at most 300 flops, no mixed clocks, none ending on a synchronizer's first stage | tile 20 chains of at most 247; top 17 of at most 273 (ordered by local clock tree) and 160 through the tiles, all traced clean in the final databases | `make check-scan` | met |
| SLVT share | at most 25% of cells | tile 14.3%, top 5.8%, whole macro 13.5% | `make check-slvt` | met |
| Slice containment | every window and lane register in its slice | 1,280 window and 1,868 lane registers, none outside | `make check-slices` | met |
| Top hold cells | what the data paths need | 2,859 (2,442 `HB4xp67`), from 10,254 `BUFx2` in the second pass; bar of `make check-hold` 1,600 | `make check-hold` | open, `signoff/pending` |
| Top routing | no overflow, no violation | global: 0 overflow, 506,938 um; detailed: 0 violations, 457,926 um, 65 minutes at 12 threads | `make top-route` | met |
| Top setup and hold | met at SS and FF, both modes, 5% OCV | setup +16.2 ps (func, SS); hold -7.1 ps at FF on 1 of 12,290 endpoints | `signoff run` on the top (slack) | hold open, `signoff/pending` |
| Top clock | port registers within 44.6 ps of the mean; clock pin slew 60 ps at TT | port skew met; clock pin slew 98.6 ps on 65 of 4,390 pins | `signoff run` (clocks) | slew open, `signoff/pending` |
| Top slew | Liberty's and the SDC's limits | 6 pins over 0.32 ns at SS, worst 0.380 ns | `signoff run` (electrical) | open, `signoff/pending` |
| Top static IR drop | 2.5% per rail (the top's share), fed at 42 bump pads a rail | 0.69% VDD, 0.67% VSS (1.0% and 1.0% with the tile's 0.30%) | `signoff run` (ir) | met |
| Top LVS | the GDS's metal traced to the cells' pins | 7 of 7 items pass (a first run, whose ECO had written the database without the router's patches, missed 5 M2 shapes and failed routing; fixed) | `signoff run` (lvs, routing) | met |
| Top DRC | no class of marker beyond a stock block's | no marker beyond a stock block's rules (281,673 markers of the stock-block rules not judged) | `signoff run` (drc) | met |
| Top gate-level bench | every run passes on the synthesized and final netlists | 0 of 24: from seed and all-ones starts the tile's merge unit asserts at time 0 | `signoff run` (gatesim) | open, `signoff/pending` |
| Top power | recorded | 126.0 mW (workload, typical): 87.1 mW in the eight tiles at their own run's 10.89 mW, 30.0 mW in the five SRAMs (16.2 mW by their Liberty and 2.76 mW allowance each), 8.9 mW in the top's own cells | `signoff run` (power) | recorded |
| Tile current at the top | each tile counted with its own run's power | macro load 117.120 mW against 117.120 mW from the tile's run and the SRAMs at 6.0 mW each | `make power-levels` | met |
| Flat timing of the top with its eight tiles | setup and hold met at SS and FF | SS: setup -2.2 ps on one tower input (the flat mean takes a tile register as its reference), hold +18.7 ps; FF: hold +2.3 ps; tile row inputs +125.6 ps (SS) and +30.3 ps (FF); SRAM inputs +45.2 ps (SS) and +3.7 ps (FF) | `make check-flat` | setup open, `signoff/pending` |
| Clock check (own report) | registers and tiles' registers within 44.6 ps of the mean; crossings within 30 ps | `clk` registers -27.5 to +33.7 ps from their mean at SS and -32.4 to +39.6 ps at FF; tiles' registers -6.7 to +12.3 ps (SS) and +11.3 to +26.2 ps (FF) from it; crossings +31.2 and -37.0 ps at SS, +12.1 and -24.7 ps at FF; tile skew 41.9 and 38.6 ps | `make check-clocks` (extracted parasitics) | spread and tiles met; crossing at SS open, `signoff/pending` |

The tile's figures come from its whole run on commit 46e8e15 and the top's
from its whole run on commit a0b1d19, both started by hand with the commands
that `make signoff` runs; the top's flow figures come from the build of that
commit (run record Third full pass).

Known weaknesses
----------------

- The SRAM macro has a typical timing view only, so every figure that rests
  on it (its read path, its hold at the fast corner, its power) is an
  estimate, timed with a 10% derate on its delays.
- The top's `clk` runs about 670 ps deep at SS, a third of it the tiles'
  insertion delay. An input port is timed against the register nearest the
  mean arrival with no common path credited, and `clk` and `axi_clk` share
  no path, so those paths carry the 5% derate on their whole latency (about
  10% of it for hold), which the hold repair pays on the data paths.
- The repair ECO's incremental detailed routing did not converge on either
  routed top (over 300,000 violations within a fifth of the die), so the
  ECO swaps threshold voltage flavors only. It cannot add a buffer, which
  leaves the last hold miss, the slew misses and the clock pin slew open. A
  one-buffer probe with global routing opened after the edit routed at an
  ordinary violation count, so the fault lies in the repair ECO's own
  sequence (run record Top ECO after routing).
- The local trees around SRAM 1 reach their registers over long leaf wires,
  and 65 clock pins exceed 60 ps at TT. The tree builder's leaf clustering
  is left at its defaults.
- The tile's assertions in the merge unit, the list and the control do not
  wait for the first reset. A guard that synthesis sees changes the tile's
  netlist, and one hidden from synthesis fails sign-off's design check (run
  record Tile assertions before the first reset), so the fix waits for the
  next run of the tile.
- The HB delay cells are used for hold at the top only. The tile keeps
  `BUFx2` hold buffers (3,436), most of them for its 15 ps hold margin.
- The gate-level scan shift runs both clocks in phase, so it would not see a
  chain that mixes the two domains; `make check-scan` traces that in the
  database instead.
- The tile's list orders two candidates of equal ET by their arrival, which
  is exact only because seeds arrive in phi, then eta order.
- The merge unit ignores west words that arrive before its own hand-over,
  which is safe because every tile hands over in the same cycle.
- The configuration and offset sets in the tile have no reset; the top
  writes both for every event before the tile uses them.
- Mutants that survive the testbench, within the bars: at the top, a bit of
  the short-event zero-row compare, the tile's offset write strobe inverted
  (the offset bus holds its value between writes), two list compares, the
  event buffer's tail load and readout start terms, the lost reset of the
  feeder's flush flag, the window gate's reset term and the configuration
  write stage. The sampled mutants differ between runs, so the figures move
  by a few points.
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
| runs/ | run table (`runs/index.rst`), records (lane count, SRAM orientation, placed figures, scan stitching and clock trees, the top's clock distribution, power grid and ECO, the tile's hold buffers and start-up assertions, the first, second and third full passes), sign-off figures (`runs/signoff.csv`) and pictures |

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
threads (66 of them in detailed routing) and its whole run 20 minutes. In
the third, the top's synthesis, floorplan and placement took about 12
minutes at 6 threads, its clock tree and global routing 27 minutes at 3
threads, its detailed routing 65 minutes at 12 threads, its ECO and final
stage 12 minutes, and its whole run about an hour at 12 jobs. Each stage
reruns only when the content of its inputs changes.

Other targets: `make bench`, `make model-test`, `make tile-place tile-cts
tile-route tile-final tile-abstract tile-check`, `make top-place top-cts
top-route top-final top-check top-bumps top-cts-probe`, `make pictures`.

`build/` holds every generated file and may be a link to a cache folder.
