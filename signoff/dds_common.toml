# Daydream-DDS sign-off settings of the closed design and its ECO

# clk and axi_clk share a root, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, with the kit's views and the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow, and the RTL ties the scan outputs low"

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are word aligned and the interface ignores the two low address bits"

# Port budgets that the specification sets beyond the interface budgets
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.500]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.500]

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "prm_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "axi_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.680]

# Port drivers and loads
[[timing.port]]
name = "act_*"
load_ff = 4

[[timing.port]]
name = "prm_*"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
workload = "test=workload"

# BVALID and RVALID low from the first edge of a configuration reset, with both responses waiting
# and with each alone
[[extra_bench]]
top = "dds_axil_reset_tb"
files = ["tests/axil_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=both", "+case=write", "+case=read"]

# Outline fixed at the RTL freeze (Daydream-DDS specification, Outline)
[[goal]]
figure = "die_width_um"
min = 272.15
max = 272.17

[[goal]]
figure = "die_height_um"
min = 136.07
max = 136.09

[[goal]]
figure = "core_width_um"
min = 267.83
max = 267.85

[[goal]]
figure = "core_height_um"
min = 131.75
max = 131.77

# Power at the typical corner on the workload, with the SRAM clocks gated (Daydream-DDS
# specification, Power)
[[goal]]
figure = "power_mw"
max = 140
