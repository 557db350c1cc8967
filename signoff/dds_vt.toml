include = ["signoff/dds.limits.toml", "signoff/dds_common.toml", "signoff/dds_frozen_rtl.toml"]
name = "dds-vt"

# Layout of the Vt recovery ECO
[files]
synth = "build/synth/dds.v"
def = "build/eco/dds_vt.def"
gds = "build/flow/results/asap7/dds/eco/6_final.gds"

# The ECO changes cell flavours in place and no wire
[frozen]
start = "build/def/final.def"
keep = ["placement", "pins", "outline", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

# No cell or wire beyond the flavours
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Leakage at TT, SRAMs included, just under the closed layout's 2.637 mW (run 021), so that the ECO
# must cut it
[[goal]]
figure = "leakage_power_mw"
max = 2.63

# Faults of the trial mapping of release 1.4, which reads this layout's DEF: the east spares made RVT
# only, and the south-west spares removed
[[fault]]
name = "spares_east_rvt"
build = "python3 tests/faults/spares_east_rvt.py"
command = "make trial-mapping"
says = "spare of LVT or faster left for sat_"
needs = ["build/eco/dds_vt.def", "build/flow/results/asap7/dds/base/6_final_rcx.spef", "build/synth/dds.v",
         "build/symsat/synth/dds.v"]
release = true

[[fault]]
name = "spares_region_removed"
build = "python3 tests/faults/spares_region_removed.py"
command = "make trial-mapping"
says = "from a load; it belongs in the axil region"
needs = ["build/eco/dds_vt.def", "build/flow/results/asap7/dds/base/6_final_rcx.spef", "build/synth/dds.v",
         "build/symsat/synth/dds.v"]
release = true
