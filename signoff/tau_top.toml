# The bump sources of the IR check are generated from the routed top by make top-bumps.
include = ["signoff/tau_top.limits.toml", "signoff/tau_top.bumps.toml"]
design = "designs/tau_top.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
views = "build/tile/views"

[files]
synth = "build/top/results/asap7/tau_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/tau_top/base/6_final.odb"
gds = "build/top/results/asap7/tau_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tau_tile"
lef = "$views/tau_tile.lef"
gds = "build/tile/results/asap7/tau_tile/base/6_final.gds"
lib = { slow = "$views/tau_tile_slow.lib", fast = "$views/tau_tile_fast.lib", typical = "$views/tau_tile_typical.lib" }


# The registers are at most 16 bits wide, so the upper half of a write is never read.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register holds at most 16 bits; the upper write data and its strobes are ignored, as the interface states"

# AXI4-Lite responses here are OKAY (00) or SLVERR (10) only.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0; EXOKAY and DECERR are never given"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its two-flop synchronizer"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis"

# Functional ports keep their budgets in shift mode, so that every port stays constrained
[[timing.port]]
name = "tower_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Scan ports carry no data in functional mode; 100 ps outside keeps them constrained
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

# The release's views, written by make handoff, against the ones just built
[[rebuilt]]
committed = "views/tau_top.lef"
built = "build/handoff/tau_top.lef"

[[rebuilt]]
committed = "views/tau_top_slow.lib"
built = "build/handoff/tau_top_slow.lib"

[[rebuilt]]
committed = "views/tau_top_fast.lib"
built = "build/handoff/tau_top_fast.lib"

# Goals of release 1.1: the top's own cell area and the macro's power lie below those of
# build B of 588ca5f (4,187.73 um2 and 125.117 mW, run record Build repeatability), the
# last build before the hold cells were recovered (run record Release 1.1).
[[goal]]
figure = "cell_area_um2"
max = 4187.7

[[goal]]
figure = "power_mw"
max = 125.11
