include = "signoff/tau_tile.limits.toml"
design = "designs/tau_tile.json"

[files]
synth = "build/tile/results/asap7/tau_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/tau_tile/base/6_final.odb"
gds = "build/tile/results/asap7/tau_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_tile_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Port budgets, as shares of the period outside the tile (see the constraints)
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.015, 0.5346]         # 60% to the row bus registers under the tiles

[[timing.port]]
name = "offset_*"
modes = ["func"]
input_ns = [0.015, 0.5346]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.015, 0.5346]

[[timing.port]]
name = "config_*"
modes = ["func"]
input_ns = [0.015, 0.5346]         # 60% to the shadow registers in the north strip

[[timing.port]]
name = "tile_index*"
modes = ["func"]
input_ns = [0.015, 0.5346]

[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [0.015, 0.6237]         # 70% to the neighbour's chain register

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [-0.015, 0.6237]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.015, 0.4455]         # half the period on each side
output_ns = [-0.015, 0.4455]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.015, 6.0]            # the same shares of the 10 ns shift period

[[timing.port]]
name = "offset_*"
modes = ["shift"]
input_ns = [0.015, 6.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.015, 6.0]

[[timing.port]]
name = "config_*"
modes = ["shift"]
input_ns = [0.015, 6.0]

[[timing.port]]
name = "tile_index*"
modes = ["shift"]
input_ns = [0.015, 6.0]

[[timing.port]]
name = "chain_in_*"
modes = ["shift"]
input_ns = [0.015, 7.0]

[[timing.port]]
name = "chain_out_*"
modes = ["shift"]
output_ns = [-0.015, 7.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [-0.015, 5.0]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis"

# the top's SRAM, needed by the top-level bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
