# Daydream-DDS sign-off settings of the closed design and its ECO

design = "design.json"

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

[[allow]]
what = "unread_input"
names = ["axil_wdata[6]", "axil_wdata[7]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]",
         "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register has a field at these bits, and unused bits ignore writes"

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

# Faults that the project's own checks must catch
# Each damages a copy of a built file or patches the RTL of a copy, and the check must then fail.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "make scan-sim"
says = "scan_shift: FAIL"
needs = ["build/flow/results/asap7/dds/base/6_final.v"]

[[fault]]
name = "fifo_valid_reset"
patch = "tests/faults/fifo_valid_reset.patch"
command = "make xprop"
says = "reset_xprop: FAIL"

[[fault]]
name = "pin_wrong_edge"
build = "python3 tests/faults/pin_wrong_edge.py"
command = "make floorplan-check"
says = "1 wrong, such as out_valid at"
needs = ["build/def/floorplan.def", "build/def/place.def"]

[[fault]]
name = "macro_turned"
build = "python3 tests/faults/macro_turned.py"
command = "make floorplan-check"
says = "FAIL: south bank row alternates mirrored and plain banks"
needs = ["build/def/floorplan.def", "build/def/place.def"]

[[fault]]
name = "pin_above_m7"
build = "python3 tests/faults/pin_above_m7.py"
command = "make floorplan-check"
says = "such as out_valid on M8"
needs = ["build/def/floorplan.def", "build/def/place.def"]

[[fault]]
name = "port_skew"
build = "python3 tests/faults/port_skew.py"
command = "make final-check"
says = "FAIL: clk port registers lie within 30 ps"
needs = ["build/def/floorplan.def", "build/def/final.def"]

[[fault]]
name = "sram_clock_late"
build = "python3 tests/faults/sram_clock_late.py"
command = "make final-check"
says = "FAIL: slow: SRAM clock pins lie within"
needs = ["build/def/floorplan.def", "build/def/final.def"]

[[fault]]
name = "slvt_stage"
build = "python3 tests/faults/slvt_stage.py"
command = "make vt-mix"
says = "vt_mix: cts: FAIL, SLVT"
needs = ["build/synth/dds.v", "build/def/floorplan.def", "build/def/place.def", "build/def/cts.def",
         "build/def/route.def", "build/def/final.def"]

[[fault]]
name = "rvt_floor"
build = "python3 tests/faults/rvt_floor.py"
command = "make eco-check"
says = "check_vt_recovery: FAIL, RVT"
needs = ["build/eco/dds_vt.def"]

[[fault]]
name = "slack_unlisted"
build = "python3 tests/faults/slack_unlisted.py"
command = "make flow-gate"
says = "flow_gate: FAIL: setup slack at the slow corner"

[[fault]]
name = "gate_changed"
build = "python3 tests/faults/gate_changed.py"
command = "make equivalence EQUIV_THREADS=4"
says = "equivalence: not proved"
needs = ["build/flow/results/asap7/dds/base/6_final.v", "build/synth/dds.v", "build/synth/stages/cells.v",
         "build/synth/stages/adders.v", "build/synth/stages/mapped.v"]
release = true
