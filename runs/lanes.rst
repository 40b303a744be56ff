Seed lanes per tile
===================

The number of seed lanes per tile (``LANES`` in ``tau_pkg``) is chosen at
the first synthesis of the tile, as the one whose cell count comes nearer the
planned 24,000 cells.

The tile was synthesized with ``read_slang`` and ``synth -flatten`` in
Yosys, then mapped by ABC to the ASAP7 LVT cells at the slow corner, once
at each setting. Scan flops, clock-tree buffers and repair are not in these
counts.

======= ================ =========== =========== =========== ============
LANES   generic cells    ASAP7 cells flip-flops  clock gates area (um2)
======= ================ =========== =========== =========== ============
4       31,269           24,254      6,820       40          4,565
2       23,716           17,282      4,928       24          3,242
======= ================ =========== =========== =========== ============

Four lanes give 24,254 cells, 1% from the plan, against 17,282 (28% under)
at two lanes, so ``LANES`` stays 4. The row step stays 2 cycles, the readout
160 cycles and the latency bound 224 cycles. The design still builds and
simulates at 2 lanes; its testbench run is not in the list of runs because
the setting is not used.

The flip-flop count sets the tile's scan chains: 6,820 flops in chains of at
most 300 need at least 23 chains. The package gives the tile 28 scan chains, about 244 flops each, which leaves room for flops that later changes add.
