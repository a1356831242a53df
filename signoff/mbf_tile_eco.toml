include = "signoff/mbf_tile.limits.toml"
name = "mbf_tile-eco"
design = "build/eco/mbf_tile.json"
patience = 4

# the tile after the metal-only change, on the base partition
[files]
synth = "build/eco/mbf_tile/1_synth.v"
def = "build/eco/mbf_tile/final.def"
gds = "build/eco/mbf_tile/final.gds"

[frozen]
start = "build/flow/mbf_tile/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the frame sequence bit is made from spare cells of the base layers, so only metal and via layers may change"

[[mode]]
name = "func"
sdc = ["constraints/mbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mbf_part"
lef = "build/flow/mbf_part/views/mbf_part.lef"
gds = "build/flow/mbf_part/final.gds"
lib = { slow = "build/flow/mbf_part/views/mbf_part_SS.lib", typical = "build/flow/mbf_part/views/mbf_part_TT.lib", fast = "build/flow/mbf_part/views/mbf_part_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
