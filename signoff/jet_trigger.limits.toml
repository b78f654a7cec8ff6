kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["lane_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["trig_accept"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = ["cand_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["ro_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_grids_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 19

[[goal]]
figure = "bench_max_mbist_cycles"
max = 5999

[[goal]]
figure = "die_area_um2"
max = 5800000
