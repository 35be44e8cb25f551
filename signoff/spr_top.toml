include = "signoff/spr_top.limits.toml"
design = "designs/spr_top.json"

# The partition's views; early checks may name the placed partition's instead
[vars]
pair_views = "build/spr_pair/views"

[files]
synth = "build/spr_top/1_synth.v"
odb = "build/spr_top/7_final.odb"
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
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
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
