include = ["signoff/dds.limits.toml", "signoff/dds_common.toml"]
name = "dds-relu"

# The patched RTL and testbench, applied to a copy by make relu-sources
design = "eco/dds_relu.json"

# Layout of the ReLU ECO, and the patched RTL's own netlist as the reference for equivalence
[files]
synth = "build/relu/synth/dds.v"
def = "build/relu/eco/dds_relu.def"
gds = "build/flow/results/asap7/dds/relu/6_final.gds"

# Write-data bits that no register reads; bit 9 now holds RELU
[[allow]]
what = "unread_input"
names = ["axil_wdata[6]", "axil_wdata[7]", "axil_wdata[10]", "axil_wdata[11]",
         "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register has a field at these bits, and unused bits ignore writes"

# The ECO adds cells beside the released ones and moves none
# The fillers and decaps under the new cells are removed and the rows filled again around them. The
# command counts no filler as a change, and refuses an exception that matches none, so they need none.
[frozen]
start = "build/eco/dds_vt.def"
keep = ["placement", "pins", "outline"]

# Cells and nets of the ECO (Daydream-DDS specification, Release 1.2)
[[goal]]
figure = "cells_added"
max = 107

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 230

# Leakage at TT, SRAMs included, held to the Vt recovery ECO's goal
[[goal]]
figure = "leakage_power_mw"
max = 2.63

# Faults that the ECO's own checks must catch
[[fault]]
name = "relu_scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py build/flow/results/asap7/dds/relu/6_final.v"
command = "make relu-scan-sim"
says = "scan_shift: FAIL"
needs = ["build/flow/results/asap7/dds/relu/6_final.v"]

[[fault]]
name = "relu_rvt_floor"
build = "python3 tests/faults/rvt_floor.py build/flow/results/asap7/dds/relu/6_final.def"
command = "make relu-vt-mix"
says = "check_vt_recovery: FAIL, RVT"
needs = ["build/flow/results/asap7/dds/relu/6_final.def"]

[[fault]]
name = "relu_slack_unlisted"
build = "python3 tests/faults/slack_unlisted.py build/reports/relu_timing.rpt"
command = "make relu-flow-gate"
says = "flow_gate: FAIL: setup slack at the slow corner"

[[fault]]
name = "relu_sram_clock_late"
build = "python3 tests/faults/sram_clock_late.py build/reports/relu_timing.rpt"
command = "make relu-final-check"
says = "FAIL: slow: SRAM clock pins lie within"
needs = ["build/def/floorplan.def", "build/flow/results/asap7/dds/relu/6_final.def"]

[[fault]]
name = "relu_fifo_valid_reset"
patch = "tests/faults/fifo_valid_reset.patch"
build = "make relu-sources"
command = "make relu-xprop"
says = "reset_xprop: FAIL"

[[fault]]
name = "relu_gate_changed"
build = "python3 tests/faults/gate_changed.py build/flow/results/asap7/dds/relu/6_final.v"
command = "make relu-equivalence EQUIV_THREADS=4"
says = "equivalence: not proved"
needs = ["build/flow/results/asap7/dds/relu/6_final.v", "build/relu/synth/dds.v", "build/relu/synth/stages/cells.v",
         "build/relu/synth/stages/adders.v", "build/relu/synth/stages/mapped.v"]
release = true
