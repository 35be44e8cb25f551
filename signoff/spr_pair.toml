include = "signoff/spr_pair.limits.toml"
design = "designs/spr_pair.json"

[files]
synth = "build/spr_pair/1_synth.v"
odb = "build/spr_pair/9_final.odb"
gds = "build/spr_pair/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/spr_pair.func.sdc", "sdc/spr_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/spr_pair.shift.sdc", "sdc/spr_pair.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]

# Port budgets of the partition, derived in doc/budgets.rst
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

[[timing.port]]
name = ["lane_*", "stereo*", "cfg_load", "count_clear", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = ["window*"]
modes = ["func", "shift"]
input_ns = [0.1, 4.0]

[[timing.port]]
name = ["point*"]
modes = ["func", "shift"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.1, 50.0]
output_ns = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.1, 9.0]
output_ns = [0.0, 10.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.1, 14.0]
output_ns = [0.0, 14.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"
