kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# No power is added to the delay-line macros: their own Liberty power at the
# workload (5.9 mW each) is already above the 1.2 mW that the specification
# sets for IR drop, and macro_mw would be added on top of it.

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"
max = 12160
