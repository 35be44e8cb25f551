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

# Crossings between ring_clk and clk, both qualified by the top's toggle synchronizers
[[crossing]]
scheme = "other"
from = ["u_ring.held_enable", "u_ring.held_narrow_max"]
to = ["u_status.enable", "u_status.narrow_max"]
reason = "held configuration, never reset and written only on ring_load; the main domain loads it on cfg_load, which the top raises three ring-to-main synchronizer stages after the request toggle that follows ring_load, so the held bits are stable when sampled"

[[crossing]]
scheme = "other"
from = ["u_status.snapshot"]
to = ["u_ring.shift_bits"]
reason = "counter snapshot held on clk; the ring loads it only with ring_capture, which the top raises once its two-stage acknowledge synchronizer shows that the snapshot was taken, and the snapshot changes only on the next cfg_load, three synchronizer stages after the update edge at which the ring loaded it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"
