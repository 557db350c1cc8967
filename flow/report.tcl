# Stage timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints as the stage sees them
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
read_sdc $::env(FUNC_SDC)
source $::env(LAYER_PARASITICS_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { [string index $stage 0] >= 5 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_report.spef
} else {
  estimate_parasitics -placement
}

# Report setup at the slow corner and hold at the fast one
puts "report: $stage, clock tree built $::clock_tree_built"
foreach corner {slow fast} delay {max min} {
  puts [format "report: %-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $delay \
    [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_clock_skew -digits 1
