# Baghlan-BF at 124 beam slots, the specification's limits for the level baghlan_bf124 (flat).
# The implementation's signoff/baghlan_bf124.toml includes this file.

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesized size: twice the 62,000 cells expected at BEAMS = 124.
cells = 124000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Bound on every crossing between clk_reg and the clk_core family, and on asynchronous inputs.
max_delay_ns = 6.944

# Functional clocks. Each clock created in the SDC starts with the name of the clock it belongs to.
[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2083]

[[timing.clock]]
name = ["clk_half*"]
modes = ["func"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.4166]

[[timing.clock]]
name = ["clk_quarter*"]
modes = ["func"]
period_ns = 27.776
uncertainty_ns = [0.05, 0.8333]

[[timing.clock]]
name = ["clk_reg*"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift: test_clk on every tree, dividers bypassed.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode.
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 13.9]
output_ns = [0.0, 13.9]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets, scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads, every mode.
[[timing.port]]
name = ["clk_core", "clk_reg", "test_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the workload run of the bench.
[[goal]]
figure = "bench_image_cycles"
max = 256.0

[[goal]]
figure = "bench_latency_cycles"
max = 900.0

[[goal]]
figure = "bench_beams_per_image"
min = 124.0

# Outline of the 124-beam derivative, derived from its trial placement: core 2349.12 x 1564.92 um
# at 52% utilization and 1.5:1, die 2400.00 x 1617.84 um with the ring margin rounded to whole
# sites and rows.
[[goal]]
figure = "die_area_um2"
max = 3883000.0
