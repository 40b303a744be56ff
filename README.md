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

![Routed top](runs/tau_top_routed.png)

The routed top of the build of 5962e22 (run record RTL repairs after
release 1.1), 568.5 x 227.1 um, drawn from its GDS
with M3 to M7 only (`make top-routed-picture`), since the M8 and M9 mesh
covers the whole die: the eight tiles in a row with the M6 bands kept open
for the top, and the logic band with the five upright SRAMs along the south
edge. The routed tile's picture, from the flow's final report, is
`runs/tau_tile_routed.png`.

Status
------

The specification counts the design signed off when `signoff run` reads
SIGNOFF PASS at every level and every one of the project's own checks
passes. The current layout, that of commit 5962e22 (run record RTL repairs
after release 1.1), is signed off in that sense. It is the RTL with three
faults mended (4-lane latency after a short event, COMMIT and ERROR writes
during the core reset, requests withdrawn at an AXI reset), laid out from
synthesis, with the top's hold repair after global routing asking 12 ps
more at the tile inputs and the ECO's power step asking 60 ps of setup.
`make signoff` ran in a fresh clone with `build` a link to an empty folder,
from 01:43 to 04:18 UTC on 24 December. The clone was made at 77bf338 and
moved to 5962e22, which adds only the top's views of this layout, at
02:18, during the tile's routing and before any step read the views. All
15 steps passed:

```
SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
SIGNOFF PASS tau_top: 30 passed; not applicable: frozen, antenna, faults, record
signoff: 15 steps passed, 0 failed
```

The top read setup +12.7 ps at SS and hold +2.1 ps at FF, power 125.05 mW
against its own goal of at most 125.11 mW, cell area 4,024.5 um2 (goal at
most 4,187.7), and its committed views equal the ones this build wrote
(`rebuilt`). Every own check passed: `make check-flat` read hold +2.1 ps at
FF (tile inputs +4.2 ps), `make check-scan-enable` a settle time of
2.655 ns at SS against the 4 ns window, and `make check-hold` 1,042 hold
cells after the clock tree and 1,260 after global routing (bar 1,600).
Every database of this build, from placement to the final one at both
levels, equals by MD5 the one that the same inputs gave in the earlier
clone of the run record. On the same folder, after the build,
`signoff run --release` (each with its own `--out`) read `SIGNOFF PASS
tau_tile: 28 passed` and `SIGNOFF PASS tau_top: 31 passed`.

The table gives this build's figures except where a row names another
build.

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the testbench runs matches, RTL and both levels' netlists from reset (top: 24 of 24 gate-level runs, each from three random starts and all ones) | `signoff run` (bench, gatesim) | met |
| Latency, last beat to last word | 384 cycles at 2 lanes (224 at 4) | 367 (workload), 374 after a short event, 373 after an early start; at 4 lanes 215 (workload) and 222 after a short event | testbench `+test=workload`, `+test=malformed`, `+test=early`, `+test=short_latency` (4 lanes in `make bench BENCH_LANES=4`) | met |
| Event spacing | 336 cycles at 2 lanes | 336 | testbench `+test=workload` | met |
| Coverage | 90% of lines and branches at both levels | tile 100% and 97.4%; top 99.7% and 98.2% | `signoff run` (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95%; top 86.7% and 80% (survivors in the run record Surviving mutants) | `signoff run` (mutants) | met |
| Tile outline | at most 8,162 um2 | 63.882 x 127.764 um, 8,161.8 um2 | `signoff run` (goals) | met |
| Tile setup and hold | met at SS and FF, both modes, 5% OCV | setup +4.9 ps (func, SS), hold +8.5 ps (func, FF) | `signoff run` on the tile | met |
| Tile clock | port registers within 30 ps of the mean | latency 292 ps, skew 32.4 ps, port skew 21.4 ps (SS); clock pin slew 30.9 ps | `signoff run` (clocks) | met |
| Tile utilization | 52% placed, routed recorded | 52.57% placed, 58.54% routed | `make check-utilization`, `signoff run` | met |
| Tile routing and DRC | no violation | 0 router violations, 0 DRC beyond a stock block's rules | `signoff run` (routing, drc) | met |
| Tile static IR drop | 0.5% per rail (the tile's share) | 0.34% at 10.75 mW | `signoff run` (ir) | met |
| Scan chains | at most 300 flops, no mixed clocks, none ending on a synchronizer's first stage | tile 20 chains of at most 247; top 177 of at most 273 (17 of the top's own, ordered by local clock tree, and 160 through the tiles), all traced clean in the final databases; shift through every chain at gate level | `make check-scan`, `make gate-scan-top` | met |
| SLVT share | at most 25% of cells | tile 15.1%, top 3.8%, whole macro 14.1% | `make check-slvt` | met |
| Slice containment | every window and lane register in its slice | 1,280 window and 1,868 lane registers, none outside | `make check-slices` | met |
| Top hold cells | what the data paths need | 1,042 after the tree, 1,260 after global routing (release 1.1 build: 1,129 and 1,322; build B of 588ca5f: 2,557 and 2,858); bar of `make check-hold` 1,600 | `make check-hold` | met |
| Top routing | no overflow, no violation | global: 0 overflow, 8.63% of the tracks; detailed: 0 violations, 457,768 um | `make top-route`, `signoff run` (routing) | met |
| Top slew and capacitance after routing | Liberty's and the SDC's limits | 0 pins over at any corner, worst 0.308 ns at SS against 0.32 | `signoff run` (electrical) | met |
| Top setup and hold | met at SS and FF, both modes, 5% OCV | setup +12.7 ps (SS, `tower_data_q[150]` to `quad_q[0][46]` in the feeder), hold +2.1 ps (FF, `scan_in[3]` into the event buffer's `tail_data_q[252]`); outputs +220.7 ps setup, +50.4 ps hold | `signoff run` on the top (slack) | met |
| Top clock | port registers within 44.55 ps of the mean; clock pin slew 60 ps at TT | port skew 24.1 ps (SS), 24.8 ps (TT), 25.6 ps (FF), mean latency 533 ps (SS); clock pin slew 25.2 ps at TT, no pin over | `signoff run` (clocks) | met |
| Top static IR drop | 2.5% per rail (the top's share), fed at 42 bump pads a rail | 1.04% VDD, 0.76% VSS (1.36% and 1.10% with the tile's 0.32% and 0.34%) | `signoff run` (ir) | met |
| Top LVS, routing and DRC | the GDS's metal traced to the cells' pins; no class of marker beyond a stock block's | LVS 7 of 7 items; no DRC marker beyond the 19 stock-block rules (280,331 markers there not judged), on 263 of the die's 1,311 windows | `signoff run` (lvs, routing, drc) | met |
| Top views | the committed abstract and Liberty equal the rebuilt ones | 3 of 3, committed from the handoff of this layout in the earlier clone (5962e22) and rebuilt equal by `make signoff` of 5962e22; read back by `make check-views` | `signoff run` (rebuilt), `make check-views` | met |
| Top power | the top's own goal of at most 125.11 mW (below build B's 125.117) | 125.05 mW (workload, typical), of which 116.01 mW in the eight tiles at their own run's 10.75 mW and the five SRAMs at 6.0 mW each | `signoff run` (power, goals) | met |
| Tile current at the top | each tile counted with its own run's power | macro load 116.014 mW against 116.014 mW from the tile's run and the SRAMs (6.009 mW each) | `make power-levels` | met |
| Flat timing of the top with its eight tiles | setup and hold met at SS and FF, ports against the top's port registers | SS: setup +4.9 ps, hold +30.7 ps; FF: hold +2.1 ps (`scan_in[3]` into the event buffer), tile inputs +4.2 ps (`scan_in[156]` into tile 6), SRAM inputs +25.4 ps, tiles' row inputs +24.7 ps | `make check-flat` | met |
| Scan enable settle (own check) | switch window of the integration notes, section Scan: 4 ns on either side of a clock edge | switch at least 2.655 ns before the next edge at SS (1.562 ns at FF) and 0.469 ns after an edge (0.298 ns at FF), over 44,045 scan enable pins; sign-off itself times no path of `scan_enable` | `make check-scan-enable` | met |
| Clock check (own report) | registers and tiles' registers within 44.55 ps of the mean; crossings within 30 ps | `clk` registers -28.7 to +24.3 ps from their mean at SS and -25.4 to +26.8 ps at FF (skew 53.1 and 52.2 ps against 89); tiles' registers +6.9 to +19.1 ps (SS) and +21.0 to +32.0 ps (FF) from it; crossings -1.3 and -16.1 ps at SS, -7.1 and -21.8 ps at FF | `make check-clocks` (sign-off's extraction) | met |

Every figure of the table comes from `make signoff` of 5962e22 above, as
in `runs/signoff.csv`, except the tile's rows, which that build read as
before (its sign-off: setup +4.9 ps, hold +8.5 ps, IR 0.32% and 0.34%,
clock pin slew 30.9 ps, port skew 21.4 ps, 58.54% routed), and those that
name another build. The latency and event spacing are the testbench's.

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
- The ECO after routing adds cells only when `ECO_REPAIR` is 1. Its
  incremental routing works once no extraction precedes it in the same
  session (530 violations after the router's first iteration, against over
  300,000 before), but the router sweeps the whole die in each early
  iteration, so a repair costs about a second detailed route. No repaired
  top has been routed to the end (run record Top ECO after routing); the
  seventh pass needed none, since its flavor swaps met hold and the clock
  slew limit.
- Leaf clock nets are routed like signals, on M2 and M3, since the clock
  layers (M4 to M7) apply to the tree's inner nets only. Leaf drivers now
  stand at their registers, leaves wider than 30 um are split and no leaf
  has registers on both sides of a macro, which took the clock pins over
  60 ps at TT from 65 (third pass) to 12 (fourth), 3 (sixth) and none
  (seventh, worst 51.8 ps at a clock gate's pin, a probe on the final
  database).
- The clock leaf step puts delay cells ahead of a part of a split leaf that
  the placement parasitics show early. In the seventh pass its one such
  part (two cells) came out 52 ps late once routed; the ECO's balance of
  single leaves by flavor brought it to +33.9 ps. The step rests on an
  estimate that routing does not bear out, and removing it needs the top
  built again from its clock tree.
- The spread of the top's `clk` registers meets its limit only after the
  ECO's balance of local trees and single leaves by flavor: on the routed
  parasitics 16 local trees stood more than 15 ps from the mean (the
  farthest -55.9 ps), which the trim had placed on placement parasitics.
  In the seventh pass the early end at FF lay 0.25 ps inside the
  44.55 ps limit; in the release 1.1 build the late end at FF lay 3.9 ps
  inside it (+40.7 ps), in build B 3.65 ps (+40.9 ps), and in the build
  of 5962e22 the `clk` registers spread from -25.4 to +26.8 ps at FF.
- The tile's fast view gives its inputs about 11 ps more hold than its
  netlist has at the top, which sign-off, timing the tiles by their views,
  does not see: in the build of fc8f34a flat timing read -1.1 ps at FF
  from `scan_in[175]` into tile 7 where sign-off read +10.4 ps. The top's
  hold repair after global routing and the ECO's hold steps now ask 12 ps
  more at every tile input, and flat timing reads the tile inputs at
  +4.2 ps in the build of 5962e22. The 12 ps is taken from measured builds,
  not derived; `make check-flat` is what shows it.
- The top's power goal is met by 0.06 mW (125.05 mW against 125.11). The
  ECO's hold steps swap clock cells to SLVT, whose internal power is about
  30% above LVT's, and the power step that follows makes about 7,500
  registers and data cells with 60 ps of setup one flavor slower, which
  took the top's own cells from 9.12 mW to 9.04 mW. It made the outputs'
  setup fall from +286.1 to +220.7 ps.
- In one OpenROAD session, after some thousand flavor swaps, the worst
  slack that the timer keeps (`sta::worst_slack_cmd`,
  `sta::worst_slack_scene`) read -1,308.9 ps at SS, with no path in
  `report_checks` to match. The ECO's power step and its slew step's hold
  guard therefore read worst slack from each path group's worst path; the
  earlier hold steps still use the timer's value, with a few dozen swaps
  behind them. The cause in the timer was not traced.
- `make check-flat` takes its port reference registers from a session that
  reads the top as sign-off does, so it depends on sign-off's rule for
  them; read on the flat netlist, that rule picks a register inside a tile
  (26.8 ps later at SS) and the tower inputs then miss setup by 13.2 ps.
- Two builds of one commit repeat each other's databases from placement
  to the final one (builds A and B), but their global routing databases
  differ in a few bytes with equal instances, nets and route guides, which
  detailed routing has not followed so far. OpenROAD runs without address
  randomization (`scripts/openroad_norandom.sh`) so that an order taken
  from addresses that was not found cannot change a result in one folder
  and environment; where the kernel refuses it, results may differ.
- The margins are thin: top setup +12.7 ps at SS and hold +2.1 ps at FF,
  flat hold +2.1 ps at FF, tile setup +4.9 ps, and the worst slew at SS
  0.308 ns against 0.32 after the ECO's power step made slack-rich cells
  slower. Release 1.0's layout read +13.9 ps and +5.0 ps at the top.
- The repair after the top's global routing splits nets over 48 loads with
  buffers that it does not size, so it runs twice. Its timing repair runs
  after it, and no design repair follows; in the sixth pass that left three
  pins over the slew limit on the global route's parasitics (none in the
  seventh), each within the limit once routed.
- The HB delay cells are used for hold at the top only. The tile keeps
  `BUFx2` hold buffers, most of them for its 15 ps hold margin.
- The gate-level scan shift runs both clocks in phase, so it would not see a
  chain that mixes the two domains; `make check-scan` traces that in the
  database instead.
- The tile's list orders two candidates of equal ET by their arrival, which
  is exact only because seeds arrive in phi, then eta order.
- The merge unit ignores west words that arrive before its own hand-over,
  which is safe because every tile hands over in the same cycle.
- The configuration and offset sets in the tile have no reset; the top
  writes both for every event before the tile uses them.
- Mutants that survive the testbench, within the bars, are listed with
  their state in the run record Surviving mutants: the readout start term
  is now caught by the full-rate latency check, and the others cannot be
  told from the design by any input the interface allows at 2 lanes. The
  sampled mutants differ between runs, so the figures move by a few points.
- In the 4-lane build, `+test=early` fails on candidate words, because its
  cases come from the reference model set to 2 lanes.
- Sign-off does not time `scan_enable`. Both modes hold it constant by case
  analysis and the flow times only its hold, so the requirement of setup and
  hold in every mode is not met for that net. `make check-scan-enable` times
  it instead on the flat netlist as a plain input at the 10 ns shift period,
  and the integration notes, section Scan, give the window in which the
  tester must switch it.
- The offset timing assertion at the tiles' pins runs in `make bench` only,
  since sign-off's bench may not probe inside the design. Sign-off's bench
  runs `pileup`, `ties` and `edges` as one run, `grids`, to stay within its
  twelve runs, and does not run `short_latency`, which can fail only in the
  4-lane build; `make bench` runs all of them.
- No test checks the readout start bound of the Vavau-TAU interface,
  section Configuration, to the edge. The testbench lets an event see either
  set for a `COMMIT` written up to 40 cycles after its last beat (336 more
  for a short event, or 168 at four lanes), and `+test=short_latency` sends the
  event after a short one at the time-out edge only. The starts 16 to 19
  cycles after T for a first beat 1 to 4 cycles later come from the
  derivation in the specification, section Throughput and latency.
- The top's Liberty views have no OCV derate or clock uncertainty, one
  clock-to-output arc serves early and late timing (hold at the outputs
  reads up to 20 ps optimistic), and their `min_clock_tree_path` exceeds
  `max_clock_tree_path`. The functional SDC sources the sign-off command's
  `sdc.tcl` for its port budgets, which an integrator needs beside it.
- At 2 lanes a slot tests two adjacent seed columns and so holds at most one
  seed: the list's second insertion port, needed at 4 lanes, is never used,
  and its mutants survive for that reason.
- The 4-lane build is simulated but not placed.

Documents
---------

The documents are in doc/ and the run records in runs/.

| document | contents |
|---|---|
| Vavau-TAU specification | the design: function, pipeline, latency, clocks, resets, modes, floorplan, power |
| Vavau-TAU interface | ports, candidate word, AXI4-Lite registers, resets, colliding requests, tile ports |
| Vavau-TAU design review | review findings, their fixes and the tests or runs that cover them |
| Vavau-TAU integration notes | for placing the macro: outline and pins, supplies and bumps, clocks, resets, port budgets, scan, views and rebuilding |
| Runs | the run table, with one row for each run that decided something |
| run records | Seed lanes per tile, SRAM orientation at the top, Placement at two lanes, Scan stitching and clock trees, Top clock distribution, Top power grid and edge rows, Top ECO after routing, Tile hold buffers after the clock tree, Tile assertions before the first reset, Surviving mutants, the First to Sixth full passes, Seventh pass of the top, Release 1.0, Flat timing against the port registers, Build repeatability, Release 1.1, and RTL repairs after release 1.1 |

The sign-off figures of each level's whole runs are in `runs/signoff.csv`
(written by `signoff run --record`), and the layout pictures beside them.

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
the reference model's test, `make bench` at 2 lanes and at 4 lanes (every
test but `early`, whose cases are written for 2 lanes), the tile flow through placement with its
floorplan and scan check, and `signoff run --early` on the placed tile and on
the top synthesized against the placed tile's views.

CI (`.ci/run`, which installs what it needs and calls `make ci` with an
empty home) took 1,189 s, just under the 20 minutes aimed at, in CI's run
on commit e69dcaf, and 1,082 s with both benches added, run by hand on a
clean clone of 35becc0. On a clean clone of 5962e22 it passed in 1,390 s,
run by hand at the lowest priority beside the top's layout. Earlier, it passed on a clean clone of commit 8821047
in 30 minutes (run
record Sixth full pass), run at the lowest priority beside the tile's
detailed routing: the functional half took 19 minutes, most of it in the
mutants (the top's 844 s, the tile's 274 s), and the flow half 30, the
tile's flow through placement and the three checks after it, which run side
by side. On a clean clone of 1eef0a0, with the three checks one after
another, it had taken 28 minutes beside other runs.

`make signoff` builds both levels to GDS, the tile's views (abstract LEF with
the M6 bands open, Liberty at SS, TT and FF, each written in a session with
one corner loaded) and the top's bump list, the top's synthesis, floorplan
and placement beside the tile's routing, since they read only the tile's
views after its clock tree; runs `signoff run` on the tile
beside the top's layout; gathers the views with `make handoff`; and then runs
`signoff run` on the top beside the project's own checks that read only
the flow's databases: `make checks-layout` (utilization, SLVT share, slice
containment, scan chains traced in the database, hold cells at the top),
`make check-views`, and the gate-level runs `make gate-scan-tile
gate-scan-top gate-xstate gate-random`. `make checks-timing` (clock arrival
and skew, flat timing of the top with the eight tiles at SS and FF, and the
settle time of `scan_enable`), which
reads the netlists and parasitics that sign-off writes, and `make
power-levels`, which reads both levels' sign-off reports, run last.
`make handoff` gathers into `build/handoff` the top's GDS, abstract LEF,
Liberty at SS and FF (from the functional SDC less `set_driving_cell` and
`set_load`), netlist, SPEF and mode SDCs, the tile's abstract LEF, Liberty
at SS, TT and FF and GDS, and a `MANIFEST` with each file's checksum and
source; `make check-views` reads them back against the routed top. Each
stage reruns only when the content of its inputs changes; the stage times
of the last full build are in its run record.

Other targets: `make check-scan-enable`, `make bench BENCH_LANES=4`, `make handoff`, `make check-views`, `make check-views-mutation`, `make check-flat-mutation`, `make bench`, `make model-test`, `make tile-place tile-cts
tile-route tile-final tile-abstract tile-check`, `make top-place top-cts
top-route top-final top-check top-bumps top-cts-probe`, `make pictures`.

`build/` holds every generated file and may be a link to a cache folder.
