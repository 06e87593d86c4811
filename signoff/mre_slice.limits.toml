kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeram_32x46 = 0.6 }

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the slice at 50% utilization (A0, 19,701.5 um2).
[[goal]]
figure = "die_area_um2"
max = 19800.0
