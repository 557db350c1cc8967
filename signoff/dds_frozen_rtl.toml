# Daydream-DDS sign-off settings of the layouts built from the frozen RTL

design = "design.json"

# Write-data bits that no register reads
[[allow]]
what = "unread_input"
names = ["axil_wdata[6]", "axil_wdata[7]", "axil_wdata[10]", "axil_wdata[11]",
         "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register has a field at these bits, and unused bits ignore writes"

# Faults that the project's own checks must catch
# Each damages a copy of a built file or patches the RTL of a copy, and the check must then fail.
[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/scan_enable_tied.py"
command = "make scan-sim"
says = "scan_shift: FAIL"
needs = ["build/flow/results/asap7/dds/base/6_final.v"]

[[fault]]
name = "id_version_shared"
build = "python3 tests/faults/id_version_shared.py"
command = "make id-version-check"
says = "check_id_version: FAIL"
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
name = "spare_swapped"
build = "python3 tests/faults/spare_swapped.py"
command = "make spare-check"
says = "FAIL: every group holds the cells of a region"
needs = ["build/def/final.def"]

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
needs = ["build/flow/results/asap7/dds/base/6_final.v", "build/flow/results/asap7/dds/base/6_final_base.v",
         "build/layout_synth/dds.v", "build/layout_synth/stages/adders.v",
         "build/layout_synth/stages/cells.v", "build/layout_synth/stages/clean.v",
         "build/layout_synth/stages/filled.v", "build/layout_synth/stages/gathered.v",
         "build/layout_synth/stages/joined.v", "build/layout_synth/stages/mapped.v",
         "build/layout_synth/stages/merged.v", "build/layout_synth/stages/picked.v",
         "build/layout_synth/stages/read.v", "build/layout_synth/stages/sized.v",
         "build/layout_synth/stages/sums.v", "build/layout_synth/stages/swept.v",
         "build/layout_synth/stages/tidied.v", "build/layout_synth/stages/w1.v",
         "build/layout_synth/stages/w3.v", "build/layout_synth/stages/w4.v",
         "build/layout_synth/stages/w5.v", "build/layout_synth/stages/w6.v",
         "build/layout_synth/stages/w7.v", "build/layout_synth/stages/w8.v",
         "build/layout_synth/stages/w9.v", "build/layout_synth/stages/wa.v",
         "build/layout_synth/stages/words.v"]
release = true
