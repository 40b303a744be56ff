Scan stitching and clock trees
==============================

This record covers the runs that decided how the chains are stitched and how
the top's clock trees are completed. The tile's routed figures are in the run
record First full pass.

Scan chains
-----------

``flow/common/scan_stitch.tcl`` runs after global placement. It cuts each
clock domain's scan flops into equal vertical strips, one for each chain,
matches the strips to the chains' pins from west to east, and walks each
strip in columns that run away from the pins and back. A synchronizer's
second stage is put right behind its first. The tile's 20 chains hold 246 or
247 flops each.

The first top run with stitched chains stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire9336
    [INFO DPL-0035]  wire9377
    [INFO DPL-0035]  wire9402
    [ERROR DPL-0036] Detailed placement failed.

The three cells were buffers that ``repair_design`` had put on the nets to
``scan_out[0]``, ``scan_out[15]`` and one chain's inner hop, at their midpoints
over tiles 0 and 7. The top's own chains then ran from the logic band up
across the tile row to their pins on the north edge, and no row lies over a
tile. The band's 15 chains now have their pins on the south edge below their
stretch of the band, and the ``clk`` flops of the north strip form chain 15,
with its pins beside the AXI chain's. The next placement was legal, and
``make top-check`` passed its 19 checks with the pins on their new edges.

========================= ============================ ============================
Top chains                before                       after
========================= ============================ ============================
``clk`` chains            16 of 261 to 266 flops       15 of 272 or 273 (band), 1 of
                                                       166 (north strip)
``axi_clk`` chain         141 flops                    141 flops
Nets across the tile row  32 scan nets                 none
Detailed placement        DPL-0036 on 3 buffers        legal
========================= ============================ ============================

Clock trees at the top
----------------------

The first top clock tree was built with tile views taken from the tile after
its own tree (estimated wires). ``post_cts.tcl`` hung each SRAM clock pin on
the free-running leaf nearest to it and then read the mean arrivals::

    post-cts: mean arrival clk 842.6 ps, axi_clk 91.2 ps
    [INFO RSZ-0046] Found 3817 endpoints with hold violations.
       1090 |  0 | 133 | 0 | +0.2% | -280.157 | -168282.312 | u_event_buffer.g_sram[3].u_sram.u_macro/wd_in[95]

Two faults showed. The registers that drive the SRAMs sit behind clock gates,
and the tree balances gated branches against free-running ones only coarsely.
SRAM 3 had no free-running leaf near it and took one 144 um away, whose
arrival was about 230 ps later than its write registers', so its inputs
missed hold by 280 ps. The ``axi_clk`` root delay was capped at 20 buffers,
375 ps, against a gap of 750 ps.

Each SRAM now takes the free-running clock buffer within 120 um of its clock
pin whose arrival lies 40 ps ahead of the mean arrival at the registers that
drive its inputs, measured at the slow corner after the tree is built, so
that the tree and not delay cells meets its 50 ps input hold. The root delay
may take up to 60 buffers.

Two more attempts were needed. Choosing the buffer by its own arrival
ignored the wire to the SRAM: SRAM 4 took a leaf 188 um away that met its
target at the leaf but arrived at 1,071 ps at the SRAM, against 718 ps. Each
SRAM now takes the nearest early buffer and is timed at its own pin. Then
the delay chains were sized from the first buffer's delay, which also takes
the long wire off the pin and added only about 5 ps, so SRAM 4's chain
overshot to 1,104 ps and the ``axi_clk`` root to 1,056 ps against 755 ps,
with hold repair starting on 3,749 endpoints at -346.6 ps. The delay of one
chained buffer is now measured from the second buffer of the first chain
(24.8 ps), and every chain is sized short of its target and corrected. The
results are in the run record First full pass.
