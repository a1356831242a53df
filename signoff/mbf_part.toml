include = "signoff/mbf_part.limits.toml"
design = "designs/mbf_part.json"
patience = 3

[files]
synth = "build/flow/mbf_part/1_synth.v"
def = "build/flow/mbf_part/final.def"
gds = "build/flow/mbf_part/final.gds"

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
input_ns = [0.0, 0.460]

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
