# Procida-SPR pairing partition: limits from the specification
kind = "block"
kit = "sky130hd"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Outline at RTL freeze: 50% utilization of the cell area as placed (about 219,000 um2)
[[goal]]
figure = "die_area_um2"
min = 425000
max = 490000
