# Setup repair after placement

# Repair setup on placed wires with ideal clocks
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Hold every port's buffer
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
keep_port_buffers BUFx3_ASAP7_75t_R

# Buffer scan_en out to every load
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
repair_scan_enable

# Keep SLVT within its budget
source $::env(FLOW_SCRIPTS)/vt_budget.tcl
hold_vt_budget $::env(VT_SLVT_BUDGET) $::env(VT_SWAP_MARGIN)

detailed_placement
estimate_parasitics -placement
