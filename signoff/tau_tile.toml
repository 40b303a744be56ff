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

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis"

# the top's SRAM, needed by the top-level bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"
