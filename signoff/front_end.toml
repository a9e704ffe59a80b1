include = "signoff/front_end.limits.toml"
design = "designs/front_end.json"

[files]
synth = "build/front_end/synth.v"
odb = "build/front_end/final.odb"
gds = "build/front_end/final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/front_end_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/front_end_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/front_end_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
