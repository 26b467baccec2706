kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core clock, at speed in functional and MBIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.573

# port clocks, received and forwarded
[[timing.clock]]
name = ["frx_clk", "atx_clk", "ftx_clk", "arx_clk"]
modes = ["func", "mbist"]
period_ns = 25.72

# scan shift at 25 MHz
[[timing.clock]]
name = ["ftx_clk", "arx_clk"]
modes = ["shift"]
period_ns = 120.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# receive ports: valid 4.5 ns before and after each forwarded edge
[[timing.port]]
name = ["frx_data*", "frx_soc", "frx_valid", "atx_data*", "atx_soc", "atx_valid"]
modes = ["func", "mbist"]
input_ns = [4.5, 8.36]
both_edges = true
against = "pin"

# transmit ports: valid 3.5 ns either side of each forwarded edge
[[timing.port]]
name = ["ftx_data*", "ftx_soc", "ftx_valid", "arx_data*", "arx_soc", "arx_valid"]
modes = ["func", "mbist"]
output_ns = [-3.5, 3.5]
both_edges = true
against = "pin"

# scan pins against the 25 MHz shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# board driver and load on every pin
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# a cell in every slot of 79.5 core cycles, in each direction
[[goal]]
figure = "bench_slot_cycles"
max = 79.5

# 104 cycles at 53 staged bytes, moving 1.5 cycles a staged byte
[[goal]]
figure = "latency_over_staging"
value = "bench_max_latency_cycles - 1.5 * bench_staged_bytes"
max = 24.5

# outline at 52% utilization, fixed at RTL freeze: 2,783 um square die
[[goal]]
figure = "die_area_um2"
max = 7745089
