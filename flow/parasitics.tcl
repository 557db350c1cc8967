# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform takes about 51 ohm/um for clock wires, where the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5
