include = "signoff/mbf_part.limits.toml"
name = "mbf_part-eco"
design = "build/eco/mbf_part.json"
patience = 3

# the partition after the dead-element mask change, on its frozen layout
[files]
synth = "build/eco/mbf_part/1_synth.v"
def = "build/eco/mbf_part/final.def"
gds = "build/eco/mbf_part/final.gds"

[frozen]
start = "build/flow/mbf_part/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the change enters the routed partition as an ECO: new and changed cones are placed and routed among the frozen cells, and the outline and every pin stay as the tile uses them"

[[mode]]
name = "func"
sdc = ["constraints/mbf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_part.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# the top's focus tables, which the partition's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# port budgets of the partition, the same in all four placements
[[timing.port]]
name = ["fe_data*"]
modes = ["func"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["prm_*", "fe_phase", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = ["sum_*"]
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
