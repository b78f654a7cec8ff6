include = "signoff/jet_finder.limits.toml"
design = "designs/jet_finder.json"
patience = 3

[files]
synth = "build/jet_finder/results/sky130hd/jet_finder/base/1_2_yosys.v"
odb = "build/jet_finder/results/sky130hd/jet_finder/base/6_final.odb"
gds = "build/jet_finder/results/sky130hd/jet_finder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jet_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_finder.sdc"]

# port budgets of the partition, derived in the specification
[[timing.port]]
name = ["grid_*", "rst_n", "seed_threshold*", "partition_index*"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["cand_*"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
