Seed lanes per tile
===================

The number of seed lanes per tile (``LANES`` in ``tau_pkg``) is set at the
first synthesis of the tile, to 4 or 2, whichever gives a cell count nearer
the planned 24,000 cells.

Counts
------

The tile was synthesized at both settings in two ways. The quick count used
Yosys alone (``read_slang``, ``synth -flatten``, ABC mapped to the ASAP7 LVT
cells at the slow corner). The flow count is the flow's own synthesis
(``make tile-synth``: hierarchical, slow corner, no stock adder map, LVT,
RVT and SLVT), once with its settings as committed and once with the
platform's stock adder map. Scan flops, taps, clock buffers and repair are in
none of these counts.

============================================ ========== ========== =========
Synthesis                                    LANES = 4  LANES = 2  area at 4
============================================ ========== ========== =========
Quick count, Yosys and ABC                   24,254     17,282     4,565 um2
Flow, as committed                           36,873     26,976     5,189 um2
Flow, stock adder map                        34,580     26,357     4,480 um2
============================================ ========== ========== =========

At 4 lanes the quick count has 6,820 flip-flops and 40 clock gates, at 2
lanes 4,928 and 24.

Decision
--------

The quick count first pointed to 4 lanes, 1% from the plan. The flow's
synthesis, which is what is placed, maps the ring adders and the lanes'
compares for speed and counts half again as many cells, and with it 2
lanes come nearer the plan (26,976, 12% over) than 4 (36,873, 54% over).
The stock adder map does not change the outcome. A 4-lane tile placed at 52%
utilization measured 75.6 x 151.2 um, against the planned 55 x 110 um.

``LANES`` is therefore 2. The row step is 4 cycles, a readout takes 320
cycles, first beats are at least 336 cycles apart, the latency bound is 384
cycles, and a trigger runs twelve blocks. The 4-lane setting still builds
and its testbench runs pass, but it is not placed.

The locked goals of the top level, ``bench_event_cycles`` at most 168 and
``bench_latency_cycles`` at most 224, are the 4-lane figures. At 2 lanes the
requirements set a latency bound of 384 cycles and twelve blocks in round
robin, each taking one event in 336 cycles. The two locked goals therefore
stand open in ``signoff/pending`` with that reason, and the top's own
configuration adds the 2-lane goals, 336 and 384.

With 4,928 flip-flops and chains of at most 300, the tile needs at least 17
scan chains. It has 20, about 250 flops each.
