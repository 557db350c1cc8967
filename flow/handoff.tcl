# Hand-off views of the final layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views $::env(HANDOFF_DIR)

# Read the constraints without the port drivers
# A timing model would otherwise count the driving cell of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Extract this corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dds_$corner.spef
read_spef $views/dds_$corner.spef

# Write the timing model of this corner alone
write_timing_model -corner $corner -library_name dds_$corner $views/dds_$corner.lib
puts "handoff: $corner timing model written"

# Write the corner-free views once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/dds.lef
  write_verilog $views/dds.v
  write_sdc -no_timestamp $views/dds.sdc
  puts "handoff: abstract, netlist and constraints written"
}
