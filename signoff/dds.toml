include = ["signoff/dds.limits.toml", "signoff/dds_common.toml", "signoff/dds_frozen_rtl.toml"]

[files]
synth = "build/synth/dds.v"
def = "build/def/final.def"
gds = "build/flow/results/asap7/dds/base/6_final.gds"

# The AXI4-Lite reset repair rewires four spares of release 1.3's routed layout and routes again
# only the nets whose pins it changes (eco/axil_reset.tcl)
[frozen]
start = "build/def/final_base.def"
keep = ["placement", "pins", "outline"]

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
max = 8
