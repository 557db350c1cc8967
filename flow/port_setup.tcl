# Setup of the input-port paths, closed by Vt on the finished database

# Sign-off counts the port budgets from the registers' mean clock arrival as it finds that arrival,
# which on B lay 2.7 ps later than the flow's: scan_in[0] to act_writer.port_data[64]/SI, through
# six hold buffers, read +7.6 ps on the flow's final report and +4.9 ps at sign-off (run 030), under
# the specification's 5 ps setup reserve. It was the one input-port path under 10 ps in the flow's final
# timing.
#
# Each path from an input port whose setup slack at the slow corner lies under PORT_SETUP_TARGET (ps)
# has the RVT buffers on it swapped to LVT, from the port on, one at a time, until it reaches the
# target. The target is the Vt recovery ECO's setup margin, the reserve plus what a session of the
# flow can read above sign-off on input paths. Port buffers, under dont_touch, keep their masters. An
# LVT buffer has the RVT one's footprint and pins, so no wire changes, and the final extraction holds
# for the result. Hold is read at the fast corner by the stage reports, which the flow gate judges.
#
# The swaps are the last change of both layouts: of the finished database, and of the Vt recovery
# ECO's, which recovers on the finished database as it stood before them. Recovering after them
# changed 3,669 of its choices, since a higher worst slack raises the floor of slack that it keeps;
# this way its choices stay those of run 027's layout, and the two layouts differ from B's only in
# the cells swapped here.
#
# The session reads PORT_SETUP_DB and the extraction of its layout (PORT_SETUP_SPEF), holds the slow
# corner alone, and reads the wires ahead of the SDC and again after it, as the stage reports do. It
# writes the database, PORT_SETUP_DEF and PORT_SETUP_NETLIST again; with PORT_SETUP_FINISHED = 1 it
# first deletes the routing obstructions, as the finishing step does before its DEF.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_SETUP_DB)
set block [ord::get_db_block]
set db [ord::get_db]

read_spef $::env(PORT_SETUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SETUP_SPEF)

set target $::env(PORT_SETUP_TARGET)
set inputs {}
foreach port [all_inputs] {
  if { [get_name $port] ni {clk axi_clk} } {
    lappend inputs $port
  }
}
puts [format "port_setup: before: slow setup %.1f ps over %d input ports, target %s ps" [worst_slack -max] \
  [llength $inputs] $target]

set swapped 0
set closed 0
set short 0
foreach port $inputs {
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  if { $path eq "" } {
    continue
  }
  set slack [get_property $path slack]
  if { $slack >= $target } {
    continue
  }
  set endpoint [get_property $path endpoint]
  set start $slack
  set changed {}
  foreach point [get_property $path points] {
    if { $slack >= $target } {
      break
    }
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if { $inst eq "NULL" || [$inst isDoNotTouch] \
           || ![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] } {
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_L]
    if { $faster eq "NULL" } {
      continue
    }
    $inst swapMaster $faster
    lappend changed [$inst getName]
    set slack [get_property [lindex [find_timing_paths -from $port -to $endpoint -path_delay max] 0] slack]
  }
  incr swapped [llength $changed]
  puts [format "port_setup: %s to %s: %+.1f ps, now %+.1f ps, %d buffers to LVT: %s" [get_name $port] \
    [get_full_name $endpoint] $start $slack [llength $changed] [join $changed " "]]
  if { $slack >= $target } {
    incr closed
  } else {
    incr short
  }
}
puts [format "port_setup: after: slow setup %.1f ps; %d paths brought to the target, %d left under it, %d buffers now LVT" \
  [worst_slack -max] $closed $short $swapped]
if { $short } {
  error "port_setup: $short input-port paths stay under $target ps"
}

# Write the database, DEF and netlist again
if { $swapped } {
  write_db $::env(PORT_SETUP_DB)
  if { $::env(PORT_SETUP_FINISHED) } {
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    write_def $::env(PORT_SETUP_DEF)
    write_verilog $::env(PORT_SETUP_NETLIST) -remove_cells [find_physical_only_masters]
  } else {
    write_def $::env(PORT_SETUP_DEF)
    write_verilog $::env(PORT_SETUP_NETLIST)
  }
}
