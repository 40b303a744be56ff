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

The routed top of the release 1.0 build, 568.5 x 227.1 um, drawn from its GDS
with M3 to M7 only (`make top-routed-picture`), since the M8 and M9 mesh
covers the whole die: the eight tiles in a row with the M6 bands kept open
for the top, and the logic band with the five upright SRAMs along the south
edge. The routed tile's picture, from the flow's final report, is
`runs/tau_tile_routed.png`.

Status
------

The design is signed off at both levels, and release 1.0 is commit
92b4a3d. Its build ran `make signoff` from a clean checkout of commit
a5df041 (whose build inputs equal 92b4a3d's) in 4 h 54 min; 92b4a3d adds
the top's abstract and Liberty views that this build wrote. The release
runs of `signoff run --release` on that build read:

```
SIGNOFF PASS tau_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS tau_top: 31 passed; not applicable: frozen, antenna, faults
```

Inside `make signoff`, the tile's run read `SIGNOFF PASS` and the top's
failed `rebuilt` alone, since the committed views were still the seventh
pass's: two builds of the same files differ by a few picoseconds (see
Known weaknesses), so the views had to come from this build (run record
Release 1.0, with each step's time).

Since release 1.0, on a replaced machine: `make signoff` from a clean
checkout of commit df5f88e (build inputs as release 1.0) read `SIGNOFF
PASS tau_tile: 27 passed` and `SIGNOFF FAIL tau_top`, with 29 checks
passed and `rebuilt` failed; all own checks passed but `check-hold`,
`make check-flat` included (run record Build repeatability, section A
whole build on another machine). The tile repeated the release build to
the byte; the top did not, since the top's global placement gives other
database bookkeeping from run to run (four databases in five runs of the
stage), and the layout after it follows that bookkeeping. The flow now
runs OpenROAD with address randomization off (commit 79bc3bc), which made
the single stage repeat in one folder and environment, but not yet a
whole build: the first clean build of 79bc3bc (its tile again equal to
release 1.0's by MD5 and `SIGNOFF PASS`; the top's 29 other checks
passed, all own checks but `check-hold`) gave another top placement than
a second run of the top's placement through `make` in the same folders.
The committed top Liberty views come from that first build (commit
b79bd8d). So the top's `rebuilt` check inside `make signoff` is open and
listed in `signoff/pending`.

Open: one of the project's own checks fails and stays in `signoff/pending`
with its figures and causes: `make check-hold` (2,767 hold cells after
global routing against its bar of 1,600; in the seventh pass 1,245 of
2,912 served scan hops with their 15 ps hold margin), missed by three
recorded attempts. All other own checks pass. `make check-flat` failed
setup at SS in the release build because it timed the ports against a
register inside a tile; it now takes the port reference registers that
sign-off takes (the specification's port registers) and passes on the
release build's files (run record Flat timing against the port
registers). Inside `make signoff`, the top's `rebuilt` check can pass only
for a build at the same paths as the one that wrote the committed views
(see Known weaknesses).

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the testbench runs matches, RTL and both levels' netlists from reset (top: 24 of 24 gate-level runs) | `signoff run` (bench, gatesim) | met |
| Latency, last beat to last word | 384 cycles at 2 lanes | 367 (workload), 374 after a short event, 373 after an early start | testbench `+test=workload`, `+test=malformed`, `+test=early` | met |
| Event spacing | 336 cycles at 2 lanes | 336 | testbench `+test=workload` | met |
| Coverage | 90% of lines and branches at both levels | tile 100% and 97.4%; top 99.7% and 98.2% | `signoff run` (coverage) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95%; top 86.7% and 80% (survivors in the run record Surviving mutants) | `signoff run` (mutants) | met |
| Tile outline | at most 8,162 um2 | 63.882 x 127.764 um, 8,161.8 um2 | `signoff run` (goals) | met |
| Tile setup and hold | met at SS and FF, both modes, 5% OCV | setup +5.1 ps (func, SS), hold +6.8 ps (func, FF) | `signoff run` on the tile | met |
| Tile clock | port registers within 30 ps of the mean | latency 292 ps, skew 33.4 ps, port skew 21.6 ps (SS); clock pin slew 30.8 ps | `signoff run` (clocks) | met |
| Tile utilization | 52% placed, routed recorded | 52.57% placed, 58.53% routed | `make check-utilization`, `signoff run` | met |
| Tile routing and DRC | no violation | 0 router violations, 0 DRC beyond a stock block's rules | `signoff run` (routing, drc) | met |
| Tile static IR drop | 0.5% per rail (the tile's share) | 0.34% at 10.74 mW | `signoff run` (ir) | met |
| Scan chains | at most 300 flops, no mixed clocks, none ending on a synchronizer's first stage | tile 20 chains of at most 247; top 177 of at most 273 (17 of the top's own, ordered by local clock tree, and 160 through the tiles), all traced clean in the final databases; shift through every chain at gate level | `make check-scan`, `make gate-scan-top` | met |
| SLVT share | at most 25% of cells | tile 15.1%, top 5.4%, whole macro 14.2% | `make check-slvt` | met |
| Slice containment | every window and lane register in its slice | 1,280 window and 1,868 lane registers, none outside | `make check-slices` | met |
| Top hold cells | what the data paths need | 2,539 after the tree, 2,767 after global routing (1,245 of 2,912 on scan hops in the seventh pass); bar of `make check-hold` 1,600 | `make check-hold` | open, `signoff/pending` |
| Top routing | no overflow, no violation | global: 0 overflow, 8.55% of the tracks; detailed: 0 violations, 452,832 um, 67 minutes at 12 threads | `make top-route` | met |
| Top slew and capacitance after routing | Liberty's and the SDC's limits | 0 pins over at any corner, worst 0.294 ns at SS against 0.32 | `signoff run` (electrical) | met |
| Top setup and hold | met at SS and FF, both modes, 5% OCV | setup +13.9 ps (SS, a tower input), hold +5.0 ps (FF, SRAM 0's write data); outputs +293.3 ps setup, +28.0 ps hold | `signoff run` on the top (slack) | met |
| Top clock | port registers within 44.55 ps of the mean; clock pin slew 60 ps at TT | port skew 26.4 ps (SS), 30.8 ps (TT), 35.7 ps (FF), latency 524 ps (SS); clock pin slew 19.6 ps, no pin over (69.2 ps on 3 pins in the sixth pass) | `signoff run` (clocks) | met |
| Top static IR drop | 2.5% per rail (the top's share), fed at 42 bump pads a rail | 0.70% VDD, 1.18% VSS (1.04% and 1.52% with the tile's 0.34%) | `signoff run` (ir) | met |
| Top LVS, routing and DRC | the GDS's metal traced to the cells' pins; no class of marker beyond a stock block's | LVS 7 of 7 items; no DRC marker beyond the 20 stock-block rules (280,137 markers there not judged; 263 of 1,311 windows) | `signoff run` (lvs, routing, drc) | met |
| Top views | the committed abstract and Liberty equal the rebuilt ones | 3 of 3 in the release run (1 of 3 in `make signoff`'s run, against the seventh pass's views); read back by `make check-views` | `signoff run` (rebuilt), `make check-views` | met in release 1.0; open in a fresh build, `signoff/pending` (see Status) |
| Top power | recorded | 125.06 mW (workload, typical), of which 115.90 mW in the eight tiles at their own run's 10.74 mW and the five SRAMs at 6.0 mW each | `signoff run` (power) | recorded |
| Tile current at the top | each tile counted with its own run's power | macro load 115.904 mW against 115.904 mW from the tile's run and the SRAMs | `make power-levels` | met |
| Flat timing of the top with its eight tiles | setup and hold met at SS and FF, ports against the top's port registers | SS: setup +5.1 ps (inside tile 0; `tower_data[14]` +13.5 ps), hold +20.8 ps; FF: hold +0.4 ps (a tile scan input), SRAM inputs +5.0 ps, tiles' row inputs +12.8 ps; fails on each damaged SDC of `make check-flat-mutation` | `make check-flat` on the release build's files | met |
| Clock check (own report) | registers and tiles' registers within 44.55 ps of the mean; crossings within 30 ps | `clk` registers -29.6 to +36.0 ps from their mean at SS and -22.2 to +40.7 ps at FF (skew 65.5 and 62.9 ps against 89); tiles' registers +5.1 to +19.2 ps (SS) and +19.1 to +31.9 ps (FF) from it; crossings -1.5 and -0.3 ps at SS, -1.0 and -7.4 ps at FF | `make check-clocks` (sign-off's extraction) | met |

Every figure of the table comes from the release 1.0 build (run record
Release 1.0): `make signoff` from a clean checkout of commit a5df041, its
whole `signoff run` on each level and its own checks, with the release runs
of `signoff run --release` for the views. The flat timing row comes from
`make check-flat` and `make check-flat-mutation` as changed later, run on
that build's netlists, parasitics and databases (run record Flat timing
against the port registers). The latency and event spacing are
the testbench's, which these runs repeat.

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
  44.55 ps limit; in the release build the late end at FF lies 3.9 ps
  inside it (+40.7 ps).
- The tile's fast view gives its scan inputs more hold than its netlist
  has at the top: from `scan_in[175]` into tile 7, flat timing reads
  +0.4 ps at FF where sign-off, through the view, reads +12.6 ps. `make
  check-flat` passes with no margin there.
- `make check-flat` takes its port reference registers from a session that
  reads the top as sign-off does, so it depends on sign-off's rule for
  them; read on the flat netlist, that rule picks a register inside a tile
  (26.8 ps later at SS) and the tower inputs then miss setup by 13.2 ps.
- The top's build does not repeat by itself: its timing-driven global
  placement frees the buffers of its virtual repair in the order of their
  memory addresses, so with address randomization the database's free-slot
  lists differ from run to run (same instances, places and nets), and the
  clock tree and routing that fill those slots give another layout (two
  clean builds: setup +13.9 against +20.0 ps, views apart by a few ps).
  With randomization off (`scripts/openroad_norandom.sh`) a single stage
  repeated in the same folders and environment, another environment gave
  another result, and the stage run twice through `make` in the same
  folders gave two results, cause not found; so sign-off's `rebuilt`
  check passes only for the build that wrote the views (run record Build
  repeatability). The tile repeated its databases in three builds at the
  same folders; its placement gave one of two results as folders changed.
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
| run records | Seed lanes per tile, SRAM orientation at the top, Placement at two lanes, Scan stitching and clock trees, Top clock distribution, Top power grid and edge rows, Top ECO after routing, Tile hold buffers after the clock tree, Tile assertions before the first reset, Surviving mutants, the First to Sixth full passes, Seventh pass of the top, Release 1.0, Flat timing against the port registers, and Build repeatability |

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
the reference model's test, the tile flow through placement with its
floorplan and scan check, and `signoff run --early` on the placed tile and on
the top synthesized against the placed tile's views.

CI (`.ci/run`, which installs what it needs and calls `make ci` with an
empty home) took 1,189 s, just under the 20 minutes aimed at, in CI's run
on commit e69dcaf. Earlier, it passed on a clean clone of commit 8821047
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
and skew, flat timing of the top with the eight tiles at SS and FF), which
reads the netlists and parasitics that sign-off writes, and `make
power-levels`, which reads both levels' sign-off reports, run last.
`make handoff` gathers into `build/handoff` the top's GDS, abstract LEF,
Liberty at SS and FF (from the functional SDC less `set_driving_cell` and
`set_load`), netlist, SPEF and mode SDCs, the tile's abstract LEF, Liberty
at SS, TT and FF and GDS, and a `MANIFEST` with each file's checksum and
source; `make check-views` reads them back against the routed top. Each
stage reruns only when the content of its inputs changes; the stage times
of the last full build are in its run record.

Other targets: `make handoff`, `make check-views`, `make check-views-mutation`, `make check-flat-mutation`, `make bench`, `make model-test`, `make tile-place tile-cts
tile-route tile-final tile-abstract tile-check`, `make top-place top-cts
top-route top-final top-check top-bumps top-cts-probe`, `make pictures`.

`build/` holds every generated file and may be a link to a cache folder.
