include = "signoff/grid_tile.limits.toml"
design = "designs/grid_tile.json"

[files]
synth = "build/grid_tile/synth.v"
odb = "build/grid_tile/final.odb"
gds = "build/grid_tile/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# PORT BUDGETS
# Derived in the partition budgets note: 668 ps for a partition side of a core-clock path,
# 5.5 ns for the chains in shift, 380 ps for the disparity pins that reach the die's edge.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.668]
output_ns = [0.0, 0.668]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/grid_tile_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grid_tile_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grid_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
