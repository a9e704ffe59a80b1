include = "signoff/elevation_accumulator.limits.toml"
design = "designs/elevation_accumulator.json"
patience = 4

[files]
synth = "build/elevation_accumulator/synth.v"
odb = "build/elevation_accumulator/final.odb"
gds = "build/elevation_accumulator/final.gds"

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

[[macro]]
name = "front_end"
lef = "build/front_end/views/front_end.lef"
gds = "build/front_end/final.gds"
lib = { slow = "build/front_end/views/front_end_slow.lib", fast = "build/front_end/views/front_end_fast.lib", typical = "build/front_end/views/front_end_typical.lib" }

[[macro]]
name = "grid_tile"
lef = "build/grid_tile/views/grid_tile.lef"
gds = "build/grid_tile/final.gds"
lib = { slow = "build/grid_tile/views/grid_tile_slow.lib", fast = "build/grid_tile/views/grid_tile_fast.lib", typical = "build/grid_tile/views/grid_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/elevation_accumulator_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/elevation_accumulator_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elevation_accumulator_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"
