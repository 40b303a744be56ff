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

![Placed top level](runs/tau_top_placed.png)

Status
------

The design is placed at full size at both levels; it is not signed off.
Clock trees, routing, GDS and the full `signoff run` are the next pass. The
figures below come from the RTL and flow of commit 8cb914e (later commits
change documents, checks and build rules only) and the runs named beside
them; their records are in the runs folder. The mutant figures and the
tile's placed figures were measured again by `make ci` on a clean clone of
commit 7991a55, with the same results.

| target | specification | measured | run | state |
|---|---|---|---|---|
| Function | bit-exact against the reference model | every candidate word of the ten testbench runs matches | `signoff run --only lock,design,bench` at both levels | met |
| Seed lanes per tile | 4 or 2, nearest 24,000 cells | 2 lanes, 26,976 cells (4 lanes: 36,873) | flow synthesis, run record Seed lanes per tile | decided |
| Latency, last beat to last word | 384 cycles at 2 lanes (locked: 224, the 4-lane figure) | 367 (workload), 374 (after a short event) | testbench `+test=workload`, `+test=malformed` | 2-lane bound met; locked goal open, `signoff/pending` |
| Event spacing | 336 cycles at 2 lanes (locked: 168, the 4-lane figure) | 336 | testbench `+test=workload` | 2-lane goal met; locked goal open, `signoff/pending` |
| Mutants | 85% of 30, 70% of 20 in control | top 90% and 75%, tile 93% and 95% | `signoff run --only mutants` | met |
| Tile utilization | 52%, placed | 52.08% on 63.882 x 127.764 um | `make tile-check`, run record Placement at two lanes | met at placement |
| Tile setup at SS, placed | placement target: WNS no worse than -45 ps, ideal clocks | +65.0 ps, TNS 0 | `make tile-timing` | met at placement |
| Tile hold at FF, placed | no violation | +14.4 ps, ideal clocks | `make tile-timing` | met at placement |
| Global-route overflow | none | tile 0, top 0 | `make tile-route-estimate`, `make top-route-estimate` | met |
| SLVT share | at most 25% of cells | tile 15.7%, top 4.5% | `make tile-check`, `make top-timing` | met |
| Top setup at SS, placed | placement target: WNS no worse than -45 ps, ideal clocks | -17.8 ps, TNS -68.9 ps (median bank read) | `make top-timing` | met at placement |
| Top hold at FF, placed | no violation | -12.7 ps at the SRAMs' `wd_in`, ideal clocks | `make top-timing` | open, repaired after the clock tree; `signoff/pending` row `tau_*:slack` |
| Top floorplan | tiles in one row, channels at most 10 um, SRAMs south, pins on their edges | 570.186 x 227.070 um, channels 7.83 um, SRAMs upright (run record SRAM orientation at the top) | `make top-check` | met |
| Scan | full scan, chains of at most 300 flops | every flop a scan flop; chains not stitched | `make tile-check` | open; `signoff/pending` row `scan_chains` |
| Clock trees, routing, IR drop, DRC, LVS | as the specification | not run | | open; `signoff/pending` rows `tau_*:clocks`, `routing`, `ir`, `drc`, `lvs` and the rest |
| Coverage | 90% of lines and branches | met at the top | `signoff run --only coverage` | met |
| Sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PARTIAL` from `--only` and `--early` runs | `make ci` | open: every check that needs the final database stands in `signoff/pending` |

The SRAMs stand upright with their pins facing the logic band, not turned to
face north, because the router finds no access point on a turned macro's
pins. The logic band is therefore about 90 um high instead of 25 um.

Known weaknesses
----------------

- The SRAM macro has a typical timing view only, so every figure that
  rests on it (its read path, its hold at the fast corner) is an estimate,
  timed with a 10% derate.
- The top is placed with tile views taken from the placed tile, with ideal
  clocks; the routed tile's views will replace them.
- The tile's list orders two candidates of equal ET by their arrival, which
  is exact only because seeds arrive in phi, then eta order.
- The merge unit ignores west words that arrive before its own hand-over,
  which is safe because every tile hands over in the same cycle.
- The configuration and offset sets in the tile have no reset; the top
  writes both for every event before the tile uses them.
- Mutants that survive the testbench, within the bars: at the top, a bit of
  the short-event zero-row compare, the tile's offset write strobe inverted
  (the offset bus holds its value between writes), a list compare, the
  event buffer's tail load and readout start terms, the lost reset of the
  feeder's flush flag, the window gate's reset term and the configuration
  write stage; in the tile, a clock gate's test enable, a list compare and
  the offset gate enable.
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
| runs/ | run table (`runs/index.rst`) and records: lane count, SRAM orientation, placed figures, pictures |

Tools
-----

The flow uses the tools installed on the build machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys (with `read_slang`), Verilator, KLayout
and its Python module, Python 3, GNU make, and the ASAP7 platform of the flow.
The sign-off command `signoff` judges the design; only its `SIGNOFF PASS` is
signed off.

Test command
------------

```
make ci
```

It runs, at both levels, `signoff run --only lock,design,bench,mutants`, the
reference model's test, the tile flow through global placement with its
floorplan and scan check, and `signoff run --early` on each level. Other
targets: `make bench` (testbench runs), `make model-test`, `make tile-place`,
`make tile-check`, `make tile-timing`, `make tile-route-estimate`,
`make top-place`, `make top-check`, `make top-timing`, `make top-route-estimate`.

`build/` holds every generated file and may be a link to a cache folder.
