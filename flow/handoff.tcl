# Hand-off views of a routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_DIR)

# Extract this corner's parasitics, or read those of every corner for the constraints
# The parasitics are read ahead of the constraints, so that the port budgets refer to the register
# nearest the mean clock arrival on the extracted wires.
if { $step == "model" } {
  set corner $::env(CORNERS)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/dds_$corner.spef
  read_spef $views/dds_$corner.spef
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/dds_$corner.spef
  }
}

# Read the constraints without the port drivers
# A timing model would otherwise count the driving cell of the clock port into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write a mode's constraints with every corner loaded
# The reference register of the port budgets is then the one nearest the mean arrival at all three
# corners, not at SS alone.
if { $step == "sdc" } {
  set mode $::env(HANDOFF_MODE)
  write_sdc -no_timestamp $views/dds_$mode.sdc
  puts "handoff: $mode constraints written"
} else {
  # Report the clock insertion at the registers of each clock
  foreach clock {clk axi_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if { ![get_property [get_property $pin instance] is_macro] } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "handoff: %s clock %s registers %d insertion min %.1f mean %.1f max %.1f ps" $corner $clock \
      [llength $arrivals] [lindex $arrivals 0] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
      [lindex $arrivals end]]
  }

  # Write the timing model of this corner alone
  write_timing_model -corner $corner -library_name dds_$corner $views/dds_$corner.lib
  puts "handoff: $corner timing model written"

  # Write the corner-free views once
  if { $corner == "slow" } {
    write_abstract_lef -bloat_occupied_layers $views/dds.lef
    write_verilog $views/dds.v
    puts "handoff: abstract and netlist written"
  }
}
