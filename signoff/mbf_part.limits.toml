kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# No power is added to the delay-line macros, since macro_mw would count in
# the power goal as well. Their Liberty power at the workload is their own
# figure; the specification's 1.2 mW per macro is applied by the flat IR
# check of the tile.
[power]
workload = "test=workload"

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

[[goal]]
figure = "die_area_um2"
max = 12160

# release 1.1 (57.6 mW at release 1.0.1)
[[goal]]
figure = "power_mw"
max = 30.0
