# After global routing

# Keep SLVT within its budget after the repair on routed wires
source $::env(FLOW_SCRIPTS)/vt_budget.tcl
hold_vt_budget $::env(VT_SLVT_BUDGET) $::env(VT_SWAP_MARGIN)
