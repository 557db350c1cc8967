# AXI4-Lite response valids in reset

# The RTL clears axil_bvalid and axil_rvalid while the axi_rst_n pin is low, so that both are low
# from the first axi_clk edge that samples the pin low. Release 1.3's layout takes them low one edge
# later, through the pin register. Each register's D pin gets its present D through a NAND2 with the
# pin's net and an inverter, both spares, so that only wires change.
#
# The gates take the pin's net at the reset pin register's D pin, after the port buffer and the hold
# buffers, so that the new paths start with that register's hold delay. Setup has half an axi_clk
# period, so the gates are the nearest RVT spares of the core groups, and the slave's LVT and SLVT
# spares stay free for changes that need them.
#
# The session reads AXIL_RESET_DB, rewires the spares under incremental global routing, destroys the
# wires of the nets whose pins changed, routes them again and writes the database, AXIL_RESET_DEF
# and AXIL_RESET_NETLIST.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/unused_spare.tcl
read_db $::env(AXIL_RESET_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

# Start incremental global routing ahead of the edits
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
global_route -start_incremental

# Find one register by the name that synthesis gave it
proc register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isSequential] && [string first $name [$inst getName]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "axil_reset: [llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "axil_reset: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Take the unused spare of a master nearest a point
set taken {}
proc nearest_spare { master_name point } {
  lassign $point x y
  set best "NULL"
  set best_distance 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name || ![string match spare_* [$inst getName]] \
           || $inst in $::taken || ![unused_spare $inst] } {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "axil_reset: no unused $master_name spare left"
  }
  lappend ::taken $best
  return $best
}

# Move a pin to a net, freeing it from a spare's tie net first
set touched {}
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $old setDoNotTouch 0
    $iterm disconnect
    if { $old ni $::touched } {
      lappend ::touched $old
    }
  }
  $iterm connect $net
  if { $net ni $::touched } {
    lappend ::touched $net
  }
}

# Reset pin's net at the pin register
set pin_register [register {axi_reset.pin_q}]
set pin_net [pin_net $pin_register D]
puts "axil_reset: pin net [$pin_net getName] at [$pin_register getName]/D"

# Clear each valid's D while the pin is low
set tie_nets {}
foreach name {slave.axil_bvalid slave.axil_rvalid} {
  set register [register $name]
  set present [pin_net $register D]
  set point [center $register]
  set nand [nearest_spare NAND2x1_ASAP7_75t_R $point]
  set inverter [nearest_spare INVx1_ASAP7_75t_R $point]
  foreach spare [list $nand $inverter] {
    set tie [pin_net $spare A]
    if { $tie ni $tie_nets } {
      lappend tie_nets $tie
    }
    $spare setDoNotTouch 0
  }
  set base [regsub -all {[^A-Za-z0-9]+} $name _]
  set gated [odb::dbNet_create $block ${base}_pin_nand]
  set cleared [odb::dbNet_create $block ${base}_pin_and]
  foreach net [list $gated $cleared] {
    $net setSigType SIGNAL
  }
  connect $nand A $present
  connect $nand B $pin_net
  connect $nand Y $gated
  connect $inverter A $gated
  connect $inverter Y $cleared
  connect $register D $cleared
  lassign $point x y
  foreach spare [list $nand $inverter] {
    lassign [center $spare] spare_x spare_y
    puts [format "axil_reset: %s: %s (%s) %.1f um from the register" [$register getName] [$spare getName] \
      [[$spare getMaster] getName] [expr { [ord::dbu_to_microns [expr { abs($spare_x - $x) + abs($spare_y - $y) }]] }]]
  }
}

# Keep the spares' tie nets under dont_touch again
foreach tie $tie_nets {
  $tie setDoNotTouch 1
}

# Route the touched nets again
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "axil_reset: [llength $touched] nets to route again: [join [lmap net $touched { $net getName }] { }]"
global_route -end_incremental -congestion_report_file $::env(AXIL_RESET_DIR)/congestion.rpt
set drc_report $::env(AXIL_RESET_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(AXIL_RESET_DIR)/maze.log -verbose 1

# Stop on any router violation or open net
if { ![file exists $drc_report] } {
  error "axil_reset: the router wrote no report $drc_report"
}
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
  if { [regexp {bbox = \(} $line] } {
    incr violations
  }
}
close $handle
puts "axil_reset: $violations router violations"
if { $violations } {
  error "axil_reset: the router left $violations violations, see $drc_report"
}
if { ![design_is_routed] } {
  error "axil_reset: nets are left unrouted"
}

# Write the database, DEF and netlist
write_db $::env(AXIL_RESET_DB)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(AXIL_RESET_DEF)
write_verilog $::env(AXIL_RESET_NETLIST) -remove_cells [find_physical_only_masters]
