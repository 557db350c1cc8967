# After global placement

# Stitch the scan chains, then add the spare cells
# The spares come after the stitching, so that no chain takes a spare flop.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spares.tcl
