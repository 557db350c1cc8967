# Read back the netlist, constraints and parasitics

proc stop { message } {
  puts "readback: error $message"
  exit 1
}

# Link the netlist on the kit's cells
if { [catch {
  foreach lib $::env(READBACK_CELL_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design dds
} message] } {
  stop "netlist: $message"
}
set ports 0
foreach port [get_ports *] {
  if { ![$port is_bus] } {
    incr ports
  }
}
puts "readback: netlist ports $ports instances [llength [get_cells *]]"

# Read the constraints and parasitics
if { [catch { read_sdc $::env(READBACK_SDC) } message] } {
  stop "sdc: $message"
}
puts "readback: sdc clocks [llength [all_clocks]]"
if { [catch { read_spef $::env(READBACK_SPEF) } message] } {
  stop "spef: $message"
}

# Count the drivers without parasitics, and those of them that drive nothing
# The extraction leaves out nets without a load, such as unused full-adder outputs, so only the
# other drivers count as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if { ![string match " *" $line] } {
    continue
  }
  incr unannotated
  set pin [get_pins [string trim $line]]
  set net [get_nets -of_objects $pin]
  if { [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1 } {
    incr unloaded
  }
}
puts "readback: spef unannotated drivers $unannotated without load $unloaded"

# Report worst slack on the views
puts [format "readback: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
