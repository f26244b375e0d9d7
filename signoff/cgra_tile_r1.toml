include = "signoff/cgra_tile_r1.limits.toml"
name = "cgra_tile_r1"
design = "design_r1.json"

# Another routed layout of the one-row level can be judged with -D layout=FILE.
[vars]
layout = "build/cgra_tile_r1/final/cgra_tile.def"

[files]
synth = "build/cgra_tile_r1/synth/cgra_tile.v"
def = "$layout"
gds = "build/cgra_tile_r1/final/cgra_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite addresses are byte addresses of word-aligned 32-bit registers, so the interface ignores bits [1:0] and the write strobes select the bytes"

# hand-off views, built by make views-r1 from the level's routed layout
[[rebuilt]]
committed = "views/cgra_tile_r1/*.lef"
built = "build/cgra_tile_r1/views/*.lef"

[[rebuilt]]
committed = "views/cgra_tile_r1/*.lib"
built = "build/cgra_tile_r1/views/*.lib"

[[rebuilt]]
committed = "views/cgra_tile_r1/*.sdc"
built = "build/cgra_tile_r1/views/*.sdc"

[[rebuilt]]
committed = "views/cgra_tile_r1/cgra_tile_pins.csv"
built = "build/cgra_tile_r1/views/cgra_tile_pins.csv"

[[rebuilt]]
committed = "views/cgra_tile_r1/cgra_tile_scan.txt"
built = "build/cgra_tile_r1/views/cgra_tile_scan.txt"

[[rebuilt]]
committed = "views/cgra_tile_r1/cgra_tile_spares.csv"
built = "build/cgra_tile_r1/views/cgra_tile_spares.csv"
