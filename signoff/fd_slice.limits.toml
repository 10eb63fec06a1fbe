kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"
max = 13150

[[goal]]
figure = "aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
max = 1.5
