include = "signoff/mbf_tile.limits.toml"
name = "mbf_tile-eco"
design = "build/eco/mbf_tile.json"
patience = 4

# The top is the frozen one, netlist and layout alike. Only the partition
# inside it changed, so the stream is merged anew with its ECO layout.
[files]
synth = "build/flow/mbf_tile/1_synth.v"
def = "build/flow/mbf_tile/final.def"
gds = "build/eco/mbf_tile/final.gds"

# Sign-off takes an unchanged layout for its own start, so the top is held
# to its frozen netlist here; checks/eco_frozen.py compares its placement
# and wiring in the two streams.
[frozen]
start = "build/flow/mbf_tile/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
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
