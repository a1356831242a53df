include = "signoff/mbf_tile.limits.toml"
name = "mbf_tile-eco"
design = "build/eco/mbf_tile.json"
patience = 4

# The top is the frozen one, layout and netlist alike: its DEF is a copy of
# the frozen DEF. Only the partition inside it changed, so the stream is
# merged anew with its ECO layout.
[files]
synth = "build/flow/mbf_tile/1_synth.v"
def = "build/eco/mbf_tile/final.def"
gds = "build/eco/mbf_tile/final.gds"

[frozen]
start = "build/flow/mbf_tile/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the dead-element mask change is confined to the partition, whose outline and pins stay as they were, so nothing of the top may change"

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
lef = "build/eco/mbf_part/views/mbf_part.lef"
gds = "build/eco/mbf_part/final.gds"
lib = { slow = "build/eco/mbf_part/views/mbf_part_SS.lib", typical = "build/eco/mbf_part/views/mbf_part_TT.lib", fast = "build/eco/mbf_part/views/mbf_part_FF.lib" }
report = "build/signoff/mbf_part-eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
