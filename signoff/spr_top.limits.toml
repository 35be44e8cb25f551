# Procida-SPR top level: limits from the specification
kind = "block"
kit = "sky130hd"
# Planned size corrected to the first synthesis of the full RTL (41,500 cells)
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0 }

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

# Cluster input from aggregation (west)
[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.1, 5.0]

# Space points to the link block (east)
[[timing.port]]
name = ["spt_*"]
modes = ["func"]
output_ns = [0.0, 6.5]

# Raw readout pass-through (south in, north out)
[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.1, 6.0]
output_ns = [0.0, 6.0]

# Configuration ring (west, on ring_clk, which keeps 100 ns in shift)
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.1, 45.0]
output_ns = [0.0, 45.0]

# Scan and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 6.5]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# Throughput, latency and pass-through depth from the workload
[[goal]]
figure = "bench_cycles_per_crossing"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 17

[[goal]]
figure = "bench_raw_latency_cycles"
min = 2
max = 2

# Outline at RTL freeze: a die no larger than 4400 x 2300 um
[[goal]]
figure = "die_area_um2"
max = 10120000
