# Daydream-DDS sign-off limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells, twice the planned 85,000
cells = 170000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power estimates for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.360
uncertainty_ns = [0.008, 0.020]

# Scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.000
uncertainty_ns = [0.008, 0.020]

# West streams, from the abutting activation fetch unit
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "prm_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# East stream, across a channel to the pointwise engine
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# AXI4-Lite, from the core's control spine
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Sustained throughput, as a share of one pixel every 9/S cycles
[[goal]]
figure = "bench_sustained_pct"
min = 60

# Outline fixed at RTL freeze: 272.16 x 136.08 um, 2:1, from 63% utilization
[[goal]]
figure = "die_area_um2"
min = 37035.0
max = 37036.0
