include = "signoff/elevation_accumulator.limits.toml"
design = "designs/elevation_accumulator.json"
patience = 4

# Partition views written from the routed partitions. CI gives the placed
# abstracts by -D fe_views=build/front_end -D tile_views=build/grid_tile.
[vars]
fe_views = "build/front_end/views"
tile_views = "build/grid_tile/views"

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
lef = "$fe_views/front_end.lef"
gds = "build/front_end/final.gds"
lib = { slow = "$fe_views/front_end_slow.lib", fast = "$fe_views/front_end_fast.lib", typical = "$fe_views/front_end_typical.lib" }

[[macro]]
name = "grid_tile"
lef = "$tile_views/grid_tile.lef"
gds = "build/grid_tile/final.gds"
lib = { slow = "$tile_views/grid_tile_slow.lib", fast = "$tile_views/grid_tile_fast.lib", typical = "$tile_views/grid_tile_typical.lib" }

# The chains' budget in the functional modes, where their ends are registers
# reached from the south pins like the disparity inputs.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# AHB-LITE SLAVE
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "zero-wait-state slave whose response is always OKAY (interface, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access at ahb_haddr[11:2], a transfer is told by htrans[1] alone, and no register field lies in ahb_hwdata[31:28] (interface, AHB-Lite registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

# Supply bumps over the whole die, as the specification's floorplan places them.
[power]
# BUMPS (written by flow/elevation_accumulator/bumps.tcl)
sources.VDD = [
  ["M9", 11.280, 13.600],
  ["M9", 11.280, 15.600],
  ["M9", 11.280, 17.600],
  ["M9", 11.280, 19.600],
  ["M9", 11.280, 21.600],
  ["M9", 11.280, 23.600],
  ["M9", 11.280, 25.600],
  ["M9", 11.280, 27.600],
  ["M9", 11.280, 29.600],
  ["M9", 11.280, 56.800],
  ["M9", 11.280, 58.800],
  ["M9", 11.280, 60.800],
  ["M9", 11.280, 62.800],
  ["M9", 11.280, 64.800],
  ["M9", 11.280, 66.800],
  ["M9", 11.280, 68.800],
  ["M9", 11.280, 70.800],
  ["M9", 11.280, 72.800],
  ["M9", 11.280, 100.000],
  ["M9", 11.280, 102.000],
  ["M9", 11.280, 104.000],
  ["M9", 11.280, 106.000],
  ["M9", 11.280, 108.000],
  ["M9", 11.280, 110.000],
  ["M9", 11.280, 112.000],
  ["M9", 11.280, 114.000],
  ["M9", 11.280, 116.000],
  ["M9", 11.280, 143.200],
  ["M9", 11.280, 145.200],
  ["M9", 11.280, 147.200],
  ["M9", 11.280, 149.200],
  ["M9", 11.280, 151.200],
  ["M9", 11.280, 153.200],
  ["M9", 11.280, 155.200],
  ["M9", 11.280, 157.200],
  ["M9", 11.280, 159.200],
  ["M9", 11.280, 186.400],
  ["M9", 11.280, 188.400],
  ["M9", 11.280, 190.400],
  ["M9", 11.280, 192.400],
  ["M9", 11.280, 194.400],
  ["M9", 11.280, 196.400],
  ["M9", 11.280, 198.400],
  ["M9", 11.280, 200.400],
  ["M9", 11.280, 202.400],
  ["M9", 11.280, 229.600],
  ["M9", 11.280, 231.600],
  ["M9", 11.280, 233.600],
  ["M9", 11.280, 235.600],
  ["M9", 11.280, 237.600],
  ["M9", 11.280, 239.600],
  ["M9", 11.280, 241.600],
  ["M9", 11.280, 243.600],
  ["M9", 11.280, 245.600],
  ["M9", 54.480, 13.600],
  ["M9", 54.480, 15.600],
  ["M9", 54.480, 17.600],
  ["M9", 54.480, 19.600],
  ["M9", 54.480, 21.600],
  ["M9", 54.480, 23.600],
  ["M9", 54.480, 25.600],
  ["M9", 54.480, 27.600],
  ["M9", 54.480, 29.600],
  ["M9", 54.480, 56.800],
  ["M9", 54.480, 58.800],
  ["M9", 54.480, 60.800],
  ["M9", 54.480, 62.800],
  ["M9", 54.480, 64.800],
  ["M9", 54.480, 66.800],
  ["M9", 54.480, 68.800],
  ["M9", 54.480, 70.800],
  ["M9", 54.480, 72.800],
  ["M9", 54.480, 100.000],
  ["M9", 54.480, 102.000],
  ["M9", 54.480, 104.000],
  ["M9", 54.480, 106.000],
  ["M9", 54.480, 108.000],
  ["M9", 54.480, 110.000],
  ["M9", 54.480, 112.000],
  ["M9", 54.480, 114.000],
  ["M9", 54.480, 116.000],
  ["M9", 54.480, 143.200],
  ["M9", 54.480, 145.200],
  ["M9", 54.480, 147.200],
  ["M9", 54.480, 149.200],
  ["M9", 54.480, 151.200],
  ["M9", 54.480, 153.200],
  ["M9", 54.480, 155.200],
  ["M9", 54.480, 157.200],
  ["M9", 54.480, 159.200],
  ["M9", 54.480, 186.400],
  ["M9", 54.480, 188.400],
  ["M9", 54.480, 190.400],
  ["M9", 54.480, 192.400],
  ["M9", 54.480, 194.400],
  ["M9", 54.480, 196.400],
  ["M9", 54.480, 198.400],
  ["M9", 54.480, 200.400],
  ["M9", 54.480, 202.400],
  ["M9", 54.480, 229.600],
  ["M9", 54.480, 231.600],
  ["M9", 54.480, 233.600],
  ["M9", 54.480, 235.600],
  ["M9", 54.480, 237.600],
  ["M9", 54.480, 239.600],
  ["M9", 54.480, 241.600],
  ["M9", 54.480, 243.600],
  ["M9", 54.480, 245.600],
  ["M9", 97.680, 13.600],
  ["M9", 97.680, 15.600],
  ["M9", 97.680, 17.600],
  ["M9", 97.680, 19.600],
  ["M9", 97.680, 21.600],
  ["M9", 97.680, 23.600],
  ["M9", 97.680, 25.600],
  ["M9", 97.680, 27.600],
  ["M9", 97.680, 29.600],
  ["M9", 97.680, 56.800],
  ["M9", 97.680, 58.800],
  ["M9", 97.680, 60.800],
  ["M9", 97.680, 62.800],
  ["M9", 97.680, 64.800],
  ["M9", 97.680, 66.800],
  ["M9", 97.680, 68.800],
  ["M9", 97.680, 70.800],
  ["M9", 97.680, 72.800],
  ["M9", 97.680, 100.000],
  ["M9", 97.680, 102.000],
  ["M9", 97.680, 104.000],
  ["M9", 97.680, 106.000],
  ["M9", 97.680, 108.000],
  ["M9", 97.680, 110.000],
  ["M9", 97.680, 112.000],
  ["M9", 97.680, 114.000],
  ["M9", 97.680, 116.000],
  ["M9", 97.680, 143.200],
  ["M9", 97.680, 145.200],
  ["M9", 97.680, 147.200],
  ["M9", 97.680, 149.200],
  ["M9", 97.680, 151.200],
  ["M9", 97.680, 153.200],
  ["M9", 97.680, 155.200],
  ["M9", 97.680, 157.200],
  ["M9", 97.680, 159.200],
  ["M9", 97.680, 186.400],
  ["M9", 97.680, 188.400],
  ["M9", 97.680, 190.400],
  ["M9", 97.680, 192.400],
  ["M9", 97.680, 194.400],
  ["M9", 97.680, 196.400],
  ["M9", 97.680, 198.400],
  ["M9", 97.680, 200.400],
  ["M9", 97.680, 202.400],
  ["M9", 97.680, 229.600],
  ["M9", 97.680, 231.600],
  ["M9", 97.680, 233.600],
  ["M9", 97.680, 235.600],
  ["M9", 97.680, 237.600],
  ["M9", 97.680, 239.600],
  ["M9", 97.680, 241.600],
  ["M9", 97.680, 243.600],
  ["M9", 97.680, 245.600],
  ["M9", 140.880, 13.600],
  ["M9", 140.880, 15.600],
  ["M9", 140.880, 17.600],
  ["M9", 140.880, 19.600],
  ["M9", 140.880, 21.600],
  ["M9", 140.880, 23.600],
  ["M9", 140.880, 25.600],
  ["M9", 140.880, 27.600],
  ["M9", 140.880, 29.600],
  ["M9", 140.880, 56.800],
  ["M9", 140.880, 58.800],
  ["M9", 140.880, 60.800],
  ["M9", 140.880, 62.800],
  ["M9", 140.880, 64.800],
  ["M9", 140.880, 66.800],
  ["M9", 140.880, 68.800],
  ["M9", 140.880, 70.800],
  ["M9", 140.880, 72.800],
  ["M9", 140.880, 100.000],
  ["M9", 140.880, 102.000],
  ["M9", 140.880, 104.000],
  ["M9", 140.880, 106.000],
  ["M9", 140.880, 108.000],
  ["M9", 140.880, 110.000],
  ["M9", 140.880, 112.000],
  ["M9", 140.880, 114.000],
  ["M9", 140.880, 116.000],
  ["M9", 140.880, 143.200],
  ["M9", 140.880, 145.200],
  ["M9", 140.880, 147.200],
  ["M9", 140.880, 149.200],
  ["M9", 140.880, 151.200],
  ["M9", 140.880, 153.200],
  ["M9", 140.880, 155.200],
  ["M9", 140.880, 157.200],
  ["M9", 140.880, 159.200],
  ["M9", 140.880, 186.400],
  ["M9", 140.880, 188.400],
  ["M9", 140.880, 190.400],
  ["M9", 140.880, 192.400],
  ["M9", 140.880, 194.400],
  ["M9", 140.880, 196.400],
  ["M9", 140.880, 198.400],
  ["M9", 140.880, 200.400],
  ["M9", 140.880, 202.400],
  ["M9", 140.880, 229.600],
  ["M9", 140.880, 231.600],
  ["M9", 140.880, 233.600],
  ["M9", 140.880, 235.600],
  ["M9", 140.880, 237.600],
  ["M9", 140.880, 239.600],
  ["M9", 140.880, 241.600],
  ["M9", 140.880, 243.600],
  ["M9", 140.880, 245.600],
  ["M9", 184.080, 13.600],
  ["M9", 184.080, 15.600],
  ["M9", 184.080, 17.600],
  ["M9", 184.080, 19.600],
  ["M9", 184.080, 21.600],
  ["M9", 184.080, 23.600],
  ["M9", 184.080, 25.600],
  ["M9", 184.080, 27.600],
  ["M9", 184.080, 29.600],
  ["M9", 184.080, 56.800],
  ["M9", 184.080, 58.800],
  ["M9", 184.080, 60.800],
  ["M9", 184.080, 62.800],
  ["M9", 184.080, 64.800],
  ["M9", 184.080, 66.800],
  ["M9", 184.080, 68.800],
  ["M9", 184.080, 70.800],
  ["M9", 184.080, 72.800],
  ["M9", 184.080, 100.000],
  ["M9", 184.080, 102.000],
  ["M9", 184.080, 104.000],
  ["M9", 184.080, 106.000],
  ["M9", 184.080, 108.000],
  ["M9", 184.080, 110.000],
  ["M9", 184.080, 112.000],
  ["M9", 184.080, 114.000],
  ["M9", 184.080, 116.000],
  ["M9", 184.080, 143.200],
  ["M9", 184.080, 145.200],
  ["M9", 184.080, 147.200],
  ["M9", 184.080, 149.200],
  ["M9", 184.080, 151.200],
  ["M9", 184.080, 153.200],
  ["M9", 184.080, 155.200],
  ["M9", 184.080, 157.200],
  ["M9", 184.080, 159.200],
  ["M9", 184.080, 186.400],
  ["M9", 184.080, 188.400],
  ["M9", 184.080, 190.400],
  ["M9", 184.080, 192.400],
  ["M9", 184.080, 194.400],
  ["M9", 184.080, 196.400],
  ["M9", 184.080, 198.400],
  ["M9", 184.080, 200.400],
  ["M9", 184.080, 202.400],
  ["M9", 184.080, 229.600],
  ["M9", 184.080, 231.600],
  ["M9", 184.080, 233.600],
  ["M9", 184.080, 235.600],
  ["M9", 184.080, 237.600],
  ["M9", 184.080, 239.600],
  ["M9", 184.080, 241.600],
  ["M9", 184.080, 243.600],
  ["M9", 184.080, 245.600],
  ["M9", 227.280, 13.600],
  ["M9", 227.280, 15.600],
  ["M9", 227.280, 17.600],
  ["M9", 227.280, 19.600],
  ["M9", 227.280, 21.600],
  ["M9", 227.280, 23.600],
  ["M9", 227.280, 25.600],
  ["M9", 227.280, 27.600],
  ["M9", 227.280, 29.600],
  ["M9", 227.280, 56.800],
  ["M9", 227.280, 58.800],
  ["M9", 227.280, 60.800],
  ["M9", 227.280, 62.800],
  ["M9", 227.280, 64.800],
  ["M9", 227.280, 66.800],
  ["M9", 227.280, 68.800],
  ["M9", 227.280, 70.800],
  ["M9", 227.280, 72.800],
  ["M9", 227.280, 100.000],
  ["M9", 227.280, 102.000],
  ["M9", 227.280, 104.000],
  ["M9", 227.280, 106.000],
  ["M9", 227.280, 108.000],
  ["M9", 227.280, 110.000],
  ["M9", 227.280, 112.000],
  ["M9", 227.280, 114.000],
  ["M9", 227.280, 116.000],
  ["M9", 227.280, 143.200],
  ["M9", 227.280, 145.200],
  ["M9", 227.280, 147.200],
  ["M9", 227.280, 149.200],
  ["M9", 227.280, 151.200],
  ["M9", 227.280, 153.200],
  ["M9", 227.280, 155.200],
  ["M9", 227.280, 157.200],
  ["M9", 227.280, 159.200],
  ["M9", 227.280, 186.400],
  ["M9", 227.280, 188.400],
  ["M9", 227.280, 190.400],
  ["M9", 227.280, 192.400],
  ["M9", 227.280, 194.400],
  ["M9", 227.280, 196.400],
  ["M9", 227.280, 198.400],
  ["M9", 227.280, 200.400],
  ["M9", 227.280, 202.400],
  ["M9", 227.280, 229.600],
  ["M9", 227.280, 231.600],
  ["M9", 227.280, 233.600],
  ["M9", 227.280, 235.600],
  ["M9", 227.280, 237.600],
  ["M9", 227.280, 239.600],
  ["M9", 227.280, 241.600],
  ["M9", 227.280, 243.600],
  ["M9", 227.280, 245.600],
  ["M9", 270.480, 13.600],
  ["M9", 270.480, 15.600],
  ["M9", 270.480, 17.600],
  ["M9", 270.480, 19.600],
  ["M9", 270.480, 21.600],
  ["M9", 270.480, 23.600],
  ["M9", 270.480, 25.600],
  ["M9", 270.480, 27.600],
  ["M9", 270.480, 29.600],
  ["M9", 270.480, 56.800],
  ["M9", 270.480, 58.800],
  ["M9", 270.480, 60.800],
  ["M9", 270.480, 62.800],
  ["M9", 270.480, 64.800],
  ["M9", 270.480, 66.800],
  ["M9", 270.480, 68.800],
  ["M9", 270.480, 70.800],
  ["M9", 270.480, 72.800],
  ["M9", 270.480, 100.000],
  ["M9", 270.480, 102.000],
  ["M9", 270.480, 104.000],
  ["M9", 270.480, 106.000],
  ["M9", 270.480, 108.000],
  ["M9", 270.480, 110.000],
  ["M9", 270.480, 112.000],
  ["M9", 270.480, 114.000],
  ["M9", 270.480, 116.000],
  ["M9", 313.680, 13.600],
  ["M9", 313.680, 15.600],
  ["M9", 313.680, 17.600],
  ["M9", 313.680, 19.600],
  ["M9", 313.680, 21.600],
  ["M9", 313.680, 23.600],
  ["M9", 313.680, 25.600],
  ["M9", 313.680, 27.600],
  ["M9", 313.680, 29.600],
  ["M9", 313.680, 56.800],
  ["M9", 313.680, 58.800],
  ["M9", 313.680, 60.800],
  ["M9", 313.680, 62.800],
  ["M9", 313.680, 64.800],
  ["M9", 313.680, 66.800],
  ["M9", 313.680, 68.800],
  ["M9", 313.680, 70.800],
  ["M9", 313.680, 72.800],
  ["M9", 313.680, 100.000],
  ["M9", 313.680, 102.000],
  ["M9", 313.680, 104.000],
  ["M9", 313.680, 106.000],
  ["M9", 313.680, 108.000],
  ["M9", 313.680, 110.000],
  ["M9", 313.680, 112.000],
  ["M9", 313.680, 114.000],
  ["M9", 313.680, 116.000],
  ["M9", 356.880, 13.600],
  ["M9", 356.880, 15.600],
  ["M9", 356.880, 17.600],
  ["M9", 356.880, 19.600],
  ["M9", 356.880, 21.600],
  ["M9", 356.880, 23.600],
  ["M9", 356.880, 25.600],
  ["M9", 356.880, 27.600],
  ["M9", 356.880, 29.600],
  ["M9", 356.880, 56.800],
  ["M9", 356.880, 58.800],
  ["M9", 356.880, 60.800],
  ["M9", 356.880, 62.800],
  ["M9", 356.880, 64.800],
  ["M9", 356.880, 66.800],
  ["M9", 356.880, 68.800],
  ["M9", 356.880, 70.800],
  ["M9", 356.880, 72.800],
  ["M9", 356.880, 100.000],
  ["M9", 356.880, 102.000],
  ["M9", 356.880, 104.000],
  ["M9", 356.880, 106.000],
  ["M9", 356.880, 108.000],
  ["M9", 356.880, 110.000],
  ["M9", 356.880, 112.000],
  ["M9", 356.880, 114.000],
  ["M9", 356.880, 116.000],
  ["M9", 400.080, 13.600],
  ["M9", 400.080, 15.600],
  ["M9", 400.080, 17.600],
  ["M9", 400.080, 19.600],
  ["M9", 400.080, 21.600],
  ["M9", 400.080, 23.600],
  ["M9", 400.080, 25.600],
  ["M9", 400.080, 27.600],
  ["M9", 400.080, 29.600],
  ["M9", 400.080, 56.800],
  ["M9", 400.080, 58.800],
  ["M9", 400.080, 60.800],
  ["M9", 400.080, 62.800],
  ["M9", 400.080, 64.800],
  ["M9", 400.080, 66.800],
  ["M9", 400.080, 68.800],
  ["M9", 400.080, 70.800],
  ["M9", 400.080, 72.800],
  ["M9", 400.080, 100.000],
  ["M9", 400.080, 102.000],
  ["M9", 400.080, 104.000],
  ["M9", 400.080, 106.000],
  ["M9", 400.080, 108.000],
  ["M9", 400.080, 110.000],
  ["M9", 400.080, 112.000],
  ["M9", 400.080, 114.000],
  ["M9", 400.080, 116.000],
]
sources.VSS = [
  ["M9", 6.480, 35.200],
  ["M9", 6.480, 37.200],
  ["M9", 6.480, 39.200],
  ["M9", 6.480, 41.200],
  ["M9", 6.480, 43.200],
  ["M9", 6.480, 45.200],
  ["M9", 6.480, 47.200],
  ["M9", 6.480, 49.200],
  ["M9", 6.480, 51.200],
  ["M9", 6.480, 78.400],
  ["M9", 6.480, 80.400],
  ["M9", 6.480, 82.400],
  ["M9", 6.480, 84.400],
  ["M9", 6.480, 86.400],
  ["M9", 6.480, 88.400],
  ["M9", 6.480, 90.400],
  ["M9", 6.480, 92.400],
  ["M9", 6.480, 94.400],
  ["M9", 6.480, 121.600],
  ["M9", 6.480, 123.600],
  ["M9", 6.480, 125.600],
  ["M9", 6.480, 127.600],
  ["M9", 6.480, 129.600],
  ["M9", 6.480, 131.600],
  ["M9", 6.480, 133.600],
  ["M9", 6.480, 135.600],
  ["M9", 6.480, 137.600],
  ["M9", 6.480, 164.800],
  ["M9", 6.480, 166.800],
  ["M9", 6.480, 168.800],
  ["M9", 6.480, 170.800],
  ["M9", 6.480, 172.800],
  ["M9", 6.480, 174.800],
  ["M9", 6.480, 176.800],
  ["M9", 6.480, 178.800],
  ["M9", 6.480, 180.800],
  ["M9", 6.480, 208.000],
  ["M9", 6.480, 210.000],
  ["M9", 6.480, 212.000],
  ["M9", 6.480, 214.000],
  ["M9", 6.480, 216.000],
  ["M9", 6.480, 218.000],
  ["M9", 6.480, 220.000],
  ["M9", 6.480, 222.000],
  ["M9", 6.480, 224.000],
  ["M9", 6.480, 251.200],
  ["M9", 6.480, 253.200],
  ["M9", 6.480, 255.200],
  ["M9", 6.480, 257.200],
  ["M9", 6.480, 259.200],
  ["M9", 6.480, 261.200],
  ["M9", 6.480, 263.200],
  ["M9", 6.480, 265.200],
  ["M9", 6.480, 267.200],
  ["M9", 49.680, 35.200],
  ["M9", 49.680, 37.200],
  ["M9", 49.680, 39.200],
  ["M9", 49.680, 41.200],
  ["M9", 49.680, 43.200],
  ["M9", 49.680, 45.200],
  ["M9", 49.680, 47.200],
  ["M9", 49.680, 49.200],
  ["M9", 49.680, 51.200],
  ["M9", 49.680, 78.400],
  ["M9", 49.680, 80.400],
  ["M9", 49.680, 82.400],
  ["M9", 49.680, 84.400],
  ["M9", 49.680, 86.400],
  ["M9", 49.680, 88.400],
  ["M9", 49.680, 90.400],
  ["M9", 49.680, 92.400],
  ["M9", 49.680, 94.400],
  ["M9", 49.680, 121.600],
  ["M9", 49.680, 123.600],
  ["M9", 49.680, 125.600],
  ["M9", 49.680, 127.600],
  ["M9", 49.680, 129.600],
  ["M9", 49.680, 131.600],
  ["M9", 49.680, 133.600],
  ["M9", 49.680, 135.600],
  ["M9", 49.680, 137.600],
  ["M9", 49.680, 164.800],
  ["M9", 49.680, 166.800],
  ["M9", 49.680, 168.800],
  ["M9", 49.680, 170.800],
  ["M9", 49.680, 172.800],
  ["M9", 49.680, 174.800],
  ["M9", 49.680, 176.800],
  ["M9", 49.680, 178.800],
  ["M9", 49.680, 180.800],
  ["M9", 49.680, 208.000],
  ["M9", 49.680, 210.000],
  ["M9", 49.680, 212.000],
  ["M9", 49.680, 214.000],
  ["M9", 49.680, 216.000],
  ["M9", 49.680, 218.000],
  ["M9", 49.680, 220.000],
  ["M9", 49.680, 222.000],
  ["M9", 49.680, 224.000],
  ["M9", 49.680, 251.200],
  ["M9", 49.680, 253.200],
  ["M9", 49.680, 255.200],
  ["M9", 49.680, 257.200],
  ["M9", 49.680, 259.200],
  ["M9", 49.680, 261.200],
  ["M9", 49.680, 263.200],
  ["M9", 49.680, 265.200],
  ["M9", 49.680, 267.200],
  ["M9", 92.880, 35.200],
  ["M9", 92.880, 37.200],
  ["M9", 92.880, 39.200],
  ["M9", 92.880, 41.200],
  ["M9", 92.880, 43.200],
  ["M9", 92.880, 45.200],
  ["M9", 92.880, 47.200],
  ["M9", 92.880, 49.200],
  ["M9", 92.880, 51.200],
  ["M9", 92.880, 78.400],
  ["M9", 92.880, 80.400],
  ["M9", 92.880, 82.400],
  ["M9", 92.880, 84.400],
  ["M9", 92.880, 86.400],
  ["M9", 92.880, 88.400],
  ["M9", 92.880, 90.400],
  ["M9", 92.880, 92.400],
  ["M9", 92.880, 94.400],
  ["M9", 92.880, 121.600],
  ["M9", 92.880, 123.600],
  ["M9", 92.880, 125.600],
  ["M9", 92.880, 127.600],
  ["M9", 92.880, 129.600],
  ["M9", 92.880, 131.600],
  ["M9", 92.880, 133.600],
  ["M9", 92.880, 135.600],
  ["M9", 92.880, 137.600],
  ["M9", 92.880, 164.800],
  ["M9", 92.880, 166.800],
  ["M9", 92.880, 168.800],
  ["M9", 92.880, 170.800],
  ["M9", 92.880, 172.800],
  ["M9", 92.880, 174.800],
  ["M9", 92.880, 176.800],
  ["M9", 92.880, 178.800],
  ["M9", 92.880, 180.800],
  ["M9", 92.880, 208.000],
  ["M9", 92.880, 210.000],
  ["M9", 92.880, 212.000],
  ["M9", 92.880, 214.000],
  ["M9", 92.880, 216.000],
  ["M9", 92.880, 218.000],
  ["M9", 92.880, 220.000],
  ["M9", 92.880, 222.000],
  ["M9", 92.880, 224.000],
  ["M9", 92.880, 251.200],
  ["M9", 92.880, 253.200],
  ["M9", 92.880, 255.200],
  ["M9", 92.880, 257.200],
  ["M9", 92.880, 259.200],
  ["M9", 92.880, 261.200],
  ["M9", 92.880, 263.200],
  ["M9", 92.880, 265.200],
  ["M9", 92.880, 267.200],
  ["M9", 136.080, 35.200],
  ["M9", 136.080, 37.200],
  ["M9", 136.080, 39.200],
  ["M9", 136.080, 41.200],
  ["M9", 136.080, 43.200],
  ["M9", 136.080, 45.200],
  ["M9", 136.080, 47.200],
  ["M9", 136.080, 49.200],
  ["M9", 136.080, 51.200],
  ["M9", 136.080, 78.400],
  ["M9", 136.080, 80.400],
  ["M9", 136.080, 82.400],
  ["M9", 136.080, 84.400],
  ["M9", 136.080, 86.400],
  ["M9", 136.080, 88.400],
  ["M9", 136.080, 90.400],
  ["M9", 136.080, 92.400],
  ["M9", 136.080, 94.400],
  ["M9", 136.080, 121.600],
  ["M9", 136.080, 123.600],
  ["M9", 136.080, 125.600],
  ["M9", 136.080, 127.600],
  ["M9", 136.080, 129.600],
  ["M9", 136.080, 131.600],
  ["M9", 136.080, 133.600],
  ["M9", 136.080, 135.600],
  ["M9", 136.080, 137.600],
  ["M9", 136.080, 164.800],
  ["M9", 136.080, 166.800],
  ["M9", 136.080, 168.800],
  ["M9", 136.080, 170.800],
  ["M9", 136.080, 172.800],
  ["M9", 136.080, 174.800],
  ["M9", 136.080, 176.800],
  ["M9", 136.080, 178.800],
  ["M9", 136.080, 180.800],
  ["M9", 136.080, 208.000],
  ["M9", 136.080, 210.000],
  ["M9", 136.080, 212.000],
  ["M9", 136.080, 214.000],
  ["M9", 136.080, 216.000],
  ["M9", 136.080, 218.000],
  ["M9", 136.080, 220.000],
  ["M9", 136.080, 222.000],
  ["M9", 136.080, 224.000],
  ["M9", 136.080, 251.200],
  ["M9", 136.080, 253.200],
  ["M9", 136.080, 255.200],
  ["M9", 136.080, 257.200],
  ["M9", 136.080, 259.200],
  ["M9", 136.080, 261.200],
  ["M9", 136.080, 263.200],
  ["M9", 136.080, 265.200],
  ["M9", 136.080, 267.200],
  ["M9", 179.280, 35.200],
  ["M9", 179.280, 37.200],
  ["M9", 179.280, 39.200],
  ["M9", 179.280, 41.200],
  ["M9", 179.280, 43.200],
  ["M9", 179.280, 45.200],
  ["M9", 179.280, 47.200],
  ["M9", 179.280, 49.200],
  ["M9", 179.280, 51.200],
  ["M9", 179.280, 78.400],
  ["M9", 179.280, 80.400],
  ["M9", 179.280, 82.400],
  ["M9", 179.280, 84.400],
  ["M9", 179.280, 86.400],
  ["M9", 179.280, 88.400],
  ["M9", 179.280, 90.400],
  ["M9", 179.280, 92.400],
  ["M9", 179.280, 94.400],
  ["M9", 179.280, 121.600],
  ["M9", 179.280, 123.600],
  ["M9", 179.280, 125.600],
  ["M9", 179.280, 127.600],
  ["M9", 179.280, 129.600],
  ["M9", 179.280, 131.600],
  ["M9", 179.280, 133.600],
  ["M9", 179.280, 135.600],
  ["M9", 179.280, 137.600],
  ["M9", 179.280, 164.800],
  ["M9", 179.280, 166.800],
  ["M9", 179.280, 168.800],
  ["M9", 179.280, 170.800],
  ["M9", 179.280, 172.800],
  ["M9", 179.280, 174.800],
  ["M9", 179.280, 176.800],
  ["M9", 179.280, 178.800],
  ["M9", 179.280, 180.800],
  ["M9", 179.280, 208.000],
  ["M9", 179.280, 210.000],
  ["M9", 179.280, 212.000],
  ["M9", 179.280, 214.000],
  ["M9", 179.280, 216.000],
  ["M9", 179.280, 218.000],
  ["M9", 179.280, 220.000],
  ["M9", 179.280, 222.000],
  ["M9", 179.280, 224.000],
  ["M9", 179.280, 251.200],
  ["M9", 179.280, 253.200],
  ["M9", 179.280, 255.200],
  ["M9", 179.280, 257.200],
  ["M9", 179.280, 259.200],
  ["M9", 179.280, 261.200],
  ["M9", 179.280, 263.200],
  ["M9", 179.280, 265.200],
  ["M9", 179.280, 267.200],
  ["M9", 222.480, 35.200],
  ["M9", 222.480, 37.200],
  ["M9", 222.480, 39.200],
  ["M9", 222.480, 41.200],
  ["M9", 222.480, 43.200],
  ["M9", 222.480, 45.200],
  ["M9", 222.480, 47.200],
  ["M9", 222.480, 49.200],
  ["M9", 222.480, 51.200],
  ["M9", 222.480, 78.400],
  ["M9", 222.480, 80.400],
  ["M9", 222.480, 82.400],
  ["M9", 222.480, 84.400],
  ["M9", 222.480, 86.400],
  ["M9", 222.480, 88.400],
  ["M9", 222.480, 90.400],
  ["M9", 222.480, 92.400],
  ["M9", 222.480, 94.400],
  ["M9", 222.480, 121.600],
  ["M9", 222.480, 123.600],
  ["M9", 222.480, 125.600],
  ["M9", 222.480, 127.600],
  ["M9", 222.480, 129.600],
  ["M9", 222.480, 131.600],
  ["M9", 222.480, 133.600],
  ["M9", 222.480, 135.600],
  ["M9", 222.480, 137.600],
  ["M9", 222.480, 164.800],
  ["M9", 222.480, 166.800],
  ["M9", 222.480, 168.800],
  ["M9", 222.480, 170.800],
  ["M9", 222.480, 172.800],
  ["M9", 222.480, 174.800],
  ["M9", 222.480, 176.800],
  ["M9", 222.480, 178.800],
  ["M9", 222.480, 180.800],
  ["M9", 222.480, 208.000],
  ["M9", 222.480, 210.000],
  ["M9", 222.480, 212.000],
  ["M9", 222.480, 214.000],
  ["M9", 222.480, 216.000],
  ["M9", 222.480, 218.000],
  ["M9", 222.480, 220.000],
  ["M9", 222.480, 222.000],
  ["M9", 222.480, 224.000],
  ["M9", 222.480, 251.200],
  ["M9", 222.480, 253.200],
  ["M9", 222.480, 255.200],
  ["M9", 222.480, 257.200],
  ["M9", 222.480, 259.200],
  ["M9", 222.480, 261.200],
  ["M9", 222.480, 263.200],
  ["M9", 222.480, 265.200],
  ["M9", 222.480, 267.200],
  ["M9", 265.680, 35.200],
  ["M9", 265.680, 37.200],
  ["M9", 265.680, 39.200],
  ["M9", 265.680, 41.200],
  ["M9", 265.680, 43.200],
  ["M9", 265.680, 45.200],
  ["M9", 265.680, 47.200],
  ["M9", 265.680, 49.200],
  ["M9", 265.680, 51.200],
  ["M9", 265.680, 78.400],
  ["M9", 265.680, 80.400],
  ["M9", 265.680, 82.400],
  ["M9", 265.680, 84.400],
  ["M9", 265.680, 86.400],
  ["M9", 265.680, 88.400],
  ["M9", 265.680, 90.400],
  ["M9", 265.680, 92.400],
  ["M9", 265.680, 94.400],
  ["M9", 265.680, 121.600],
  ["M9", 265.680, 123.600],
  ["M9", 265.680, 125.600],
  ["M9", 265.680, 127.600],
  ["M9", 265.680, 129.600],
  ["M9", 265.680, 131.600],
  ["M9", 265.680, 133.600],
  ["M9", 265.680, 135.600],
  ["M9", 265.680, 137.600],
  ["M9", 308.880, 35.200],
  ["M9", 308.880, 37.200],
  ["M9", 308.880, 39.200],
  ["M9", 308.880, 41.200],
  ["M9", 308.880, 43.200],
  ["M9", 308.880, 45.200],
  ["M9", 308.880, 47.200],
  ["M9", 308.880, 49.200],
  ["M9", 308.880, 51.200],
  ["M9", 308.880, 78.400],
  ["M9", 308.880, 80.400],
  ["M9", 308.880, 82.400],
  ["M9", 308.880, 84.400],
  ["M9", 308.880, 86.400],
  ["M9", 308.880, 88.400],
  ["M9", 308.880, 90.400],
  ["M9", 308.880, 92.400],
  ["M9", 308.880, 94.400],
  ["M9", 308.880, 121.600],
  ["M9", 308.880, 123.600],
  ["M9", 308.880, 125.600],
  ["M9", 308.880, 127.600],
  ["M9", 308.880, 129.600],
  ["M9", 308.880, 131.600],
  ["M9", 308.880, 133.600],
  ["M9", 308.880, 135.600],
  ["M9", 308.880, 137.600],
  ["M9", 352.080, 35.200],
  ["M9", 352.080, 37.200],
  ["M9", 352.080, 39.200],
  ["M9", 352.080, 41.200],
  ["M9", 352.080, 43.200],
  ["M9", 352.080, 45.200],
  ["M9", 352.080, 47.200],
  ["M9", 352.080, 49.200],
  ["M9", 352.080, 51.200],
  ["M9", 352.080, 78.400],
  ["M9", 352.080, 80.400],
  ["M9", 352.080, 82.400],
  ["M9", 352.080, 84.400],
  ["M9", 352.080, 86.400],
  ["M9", 352.080, 88.400],
  ["M9", 352.080, 90.400],
  ["M9", 352.080, 92.400],
  ["M9", 352.080, 94.400],
  ["M9", 352.080, 121.600],
  ["M9", 352.080, 123.600],
  ["M9", 352.080, 125.600],
  ["M9", 352.080, 127.600],
  ["M9", 352.080, 129.600],
  ["M9", 352.080, 131.600],
  ["M9", 352.080, 133.600],
  ["M9", 352.080, 135.600],
  ["M9", 352.080, 137.600],
  ["M9", 395.280, 35.200],
  ["M9", 395.280, 37.200],
  ["M9", 395.280, 39.200],
  ["M9", 395.280, 41.200],
  ["M9", 395.280, 43.200],
  ["M9", 395.280, 45.200],
  ["M9", 395.280, 47.200],
  ["M9", 395.280, 49.200],
  ["M9", 395.280, 51.200],
  ["M9", 395.280, 78.400],
  ["M9", 395.280, 80.400],
  ["M9", 395.280, 82.400],
  ["M9", 395.280, 84.400],
  ["M9", 395.280, 86.400],
  ["M9", 395.280, 88.400],
  ["M9", 395.280, 90.400],
  ["M9", 395.280, 92.400],
  ["M9", 395.280, 94.400],
  ["M9", 395.280, 121.600],
  ["M9", 395.280, 123.600],
  ["M9", 395.280, 125.600],
  ["M9", 395.280, 127.600],
  ["M9", 395.280, 129.600],
  ["M9", 395.280, 131.600],
  ["M9", 395.280, 133.600],
  ["M9", 395.280, 135.600],
  ["M9", 395.280, 137.600],
]
# END OF BUMPS
