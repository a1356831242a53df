kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The focus macro's own Liberty power at the workload stays just under the
# specification's 3.0 mW, so that figure is added to it.
[power]
workload = "test=workload"
macro_mw = { fakeram_256x128 = 3.0 }

# release 2.0, the 1.2 GHz grade (941 ps up to release 1.2)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["dl_*"]
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = ["ul_*"]
modes = ["func"]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["fe_data*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_uplink_samples_per_kcycle"
min = 500

[[goal]]
figure = "bench_line_start_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 112200

# release 1.1: four partitions at 30 mW and the top (253.7 mW at release
# 1.0.1)
[[goal]]
figure = "power_mw"
max = 135.0
