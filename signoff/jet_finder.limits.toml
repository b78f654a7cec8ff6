kind = "block"
kit = "sky130hd"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[power]
corner = "ss_100C_1v60"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.37]

[[goal]]
figure = "die_area_um2"
max = 368514
