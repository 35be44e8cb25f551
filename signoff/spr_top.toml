include = "signoff/spr_top.limits.toml"
design = "designs/spr_top.json"
# The top holds four partitions and eight memories, so every tool gets four times its usual time.
patience = 4

# The partition's views; early checks may name the placed partition's instead
[vars]
pair_views = "build/spr_pair/views"
# The stage whose database is judged; a check run on an earlier stage names it, such as 3_place
top_stage = "7_final"

[files]
synth = "build/spr_top/1_synth.v"
odb = "build/spr_top/$top_stage.odb"
gds = "build/spr_top/7_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/spr_top.func.sdc", "sdc/spr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/spr_top.shift.sdc", "sdc/spr_top.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
model = ["tb/sram_model.sv"]

[[macro]]
name = "spr_pair"
lef = "$pair_views/spr_pair.lef"
gds = "build/spr_pair/9_final.gds"
lib = { slow = "$pair_views/spr_pair_slow.lib", typical = "$pair_views/spr_pair_typ.lib", fast = "$pair_views/spr_pair_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

# Crossings between clk and ring_clk
# Each side also receives the other side's reset through a synchronizer of its own (the plan's section on the configuration ring).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_control.request", "u_ring_control.acknowledge"]
reason = "request and acknowledge toggles; request crosses to clk through three stages (u_request_sync), acknowledge crosses back to ring_clk through two (u_acknowledge_sync); the synchronizer flops take no reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each raw reset is released through a two-flop synchronizer into both clocks: rst_n into clk (u_main_reset) and ring_clk (u_ring_control.u_main_reset_sync), ring_rst_n into ring_clk (u_ring_reset) and clk (u_ring_control.u_ring_reset_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.held"]
reason = "held configuration and table command, written only on ring_load; the main domain takes it only with cfg_load, which follows from the request toggle through u_request_sync, so the held bits are stable when sampled"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_ring_status.shift_bits"]
reason = "status snapshot taken on clk at cfg_load; the ring loads it only with ring_capture, which follows from the acknowledge toggle through u_acknowledge_sync, and the snapshot changes only at the next cfg_load, after the ring's next request"
