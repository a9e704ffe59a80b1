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
