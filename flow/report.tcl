# Stage report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
set routed [expr { [string index $stage 0] >= 5 }]
read_db [expr { [info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$::env(RESULTS_DIR)/$stage.odb" }]
set block [ord::get_db_block]

set corner [lindex $::env(CORNERS) 0]
set timing_only [expr { [info exists ::env(REPORT_PART)] && $::env(REPORT_PART) eq "timing" }]
set sdc_file [expr { [info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(FUNC_SDC) }]

# Load the wires
# Extraction refuses a layout with shorts. The report then goes on with estimated wires, so that it
# still shows every other fault, and says so. A SPEF named by REPORT_SPEF is read in place of this
# session's own extraction.
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
set spef ""
set extraction_fault ""
if { $routed } {
  if { [info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)] } {
    set spef $::env(REPORT_SPEF)
  } else {
    define_process_corner -ext_model_index 0 X
    if { [catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message] } {
      set extraction_fault $message
    } else {
      set spef $::env(RESULTS_DIR)/${stage}_report.spef
      write_spef $spef
    }
  }
}
proc load_wires { spef } {
  if { $spef eq "" } {
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
}
load_wires $spef

# Note object queries of the constraints that match nothing
# The queries are wrapped while the file is read. Those with -of_objects or -quiet are left out,
# because the sourced port budget procs use them where an empty answer is normal.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched_queries {}
foreach query $queries {
  rename ::$query ::report_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::report_QUERY {*}$args]
    if { ![llength $found] && "-quiet" ni $args && "-of_objects" ni $args } {
      lappend ::unmatched_queries [concat QUERY $args]
    }
    return $found
  }]
}

# Read the constraints on the loaded wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks on the
# arrivals that it finds, so the wires come first. Read before them, it picked a register 8 ps early
# on run 011. The session holds one corner, as sign-off does, because with two the register is the
# one nearest the mean at both, 3.6 ps early at the slow corner on run 011. The wires are read again
# after the SDC, whose loads the first reading has not seen.
read_sdc $sdc_file
foreach query $queries {
  rename ::$query {}
  rename ::report_$query ::$query
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
load_wires $spef
if { !$timing_only } {
  if { $extraction_fault ne "" } {
    puts "report: extraction failed, $extraction_fault"
  }
  puts "report: parasitics [expr { $routed && $spef ne "" ? {extracted} : {estimated} }]"
  puts "report: $stage, clock tree built $::clock_tree_built"
}

# Report setup at the slow corner and hold at the fast one
set delay [dict get {slow max fast min} $corner]
puts [format "report: %-4s %-3s worst slack %8.1f ps, total negative slack %10.1f ps" $corner $delay \
  [worst_slack -$delay] [total_negative_slack -$delay]]
if { $delay eq "max" } {
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
} else {
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}

# Write the worst endpoints for the correlation with sign-off
if { [info exists ::env(REPORT_PATHS)] } {
  report_checks -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -format end -digits 2 \
    > $::env(REPORT_PATHS)
  puts "report: paths $::env(REPORT_PATHS)"
}

# Clock arrival at each SRAM clock pin, and the mean at the registers that drive its inputs
# The inputs of a clock pin are those that the macro's Liberty checks against it, so a bank's rclk
# and wclk are told apart by the setup and hold arcs rather than by pin names.
if { $::clock_tree_built } {
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [sta::db_inst_to_sta $inst]
    }
  }
  set macro_names [lmap macro $macros { get_full_name $macro }]
  set sram_clock_pins 0
  foreach macro $macros {
    set checked_inputs [dict create]
    foreach edge [get_timing_edges -of_objects $macro] {
      set from [get_property $edge from_pin]
      set to [get_property $edge to_pin]
      if { $to ne $from && [get_property $to direction] eq "input" } {
        dict lappend checked_inputs $from $to
      }
    }
    dict for {clock_pin inputs} $checked_inputs {
      set arrivals {}
      foreach pin [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
        if { [get_property $pin is_register_clock] && [get_full_name [get_property $pin instance]] ni $macro_names } {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      set name [get_full_name $clock_pin]
      if { ![llength $arrivals] } {
        puts "report: sram_clock $corner $name has no driver registers"
      } else {
        puts [format "report: sram_clock %s %s arrival %.1f drivers %d mean %.1f ps" $corner $name \
          [get_property $clock_pin arrival_max_rise] [llength $arrivals] \
          [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
      }
      incr sram_clock_pins
    }
  }
  puts "report: sram_clock $corner pins $sram_clock_pins"
}

if { $timing_only } {
  exit
}
report_clock_skew -digits 1

# Clock insertion at the register sinks of each clock, and at the registers that ports reach
if { $::clock_tree_built } {
  set inputs {}
  foreach port [all_inputs] {
    if { [get_name $port] ni {clk axi_clk scan_en} } {
      lappend inputs $port
    }
  }
  set port_instances [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    dict set port_instances [get_full_name [get_property $pin instance]] 1
  }
  foreach clock {clk axi_clk} {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set instance [get_property $pin instance]
      if { [get_property $instance is_macro] || [get_property $instance is_memory] } {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      if { [dict exists $port_instances [get_full_name $instance]] } {
        lappend port_arrivals $arrival
      }
    }
    foreach group {registers port_registers} values [list $arrivals $port_arrivals] {
      if { ![llength $values] } {
        puts "report: clock $clock $group 0"
        continue
      }
      set values [lsort -real $values]
      puts [format "report: clock %s %s %d insertion min %.1f mean %.1f max %.1f ps" $clock $group [llength $values] \
        [lindex $values 0] [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [lindex $values end]]
    }
  }
}

# Count the markers that a check leaves in its category
proc marker_count { name } {
  set category [[ord::get_db_block] findMarkerCategory $name]
  if { $category eq "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}

# Drop a category's earlier markers, so that the next count is the next check's alone
proc clear_markers { name } {
  set category [[ord::get_db_block] findMarkerCategory $name]
  if { $category ne "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
}

# Constraints
puts "report: unmatched queries [llength $::unmatched_queries]"
foreach query $::unmatched_queries {
  puts "report: unmatched query: $query"
}
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [split [string trim $setup_text "\n"] "\n"]
if { [string trim $setup_text] eq "" } {
  set setup_lines {}
}
puts "report: check_setup lines [llength $setup_lines]"
foreach line $setup_lines {
  puts "report: check_setup: $line"
}

# List the register clock pins that no clock reaches, each with its cell's use
# An unused spare flop has its clock pin on its group's tie net, and check_setup counts that pin as
# unclocked. The spare is told by its connections, so that a spare that a change has clocked is judged
# as any other register. The cells named as spare flops give the number placed, for the record alone.
source $::env(FLOW_SCRIPTS)/unused_spare.tcl
foreach pin [all_registers -clock_pins] {
  if { ![llength [get_property $pin clocks]] } {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    puts "report: unclocked register pin: [get_full_name $pin] [expr { [unused_spare $inst] ? {unused spare} : {in use} }]"
  }
}
set unused_flops 0
set named_flops 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
    continue
  }
  if { [unused_spare $inst] } {
    incr unused_flops
  }
  if { [string match spare_* [$inst getName]] } {
    incr named_flops
  }
}
puts "report: spare flops unused $unused_flops of $named_flops placed"

# Placement
clear_markers DPL
set failed [catch { check_placement -verbose -report_file_name $::env(REPORTS_DIR)/${stage}_placement.json } message]
set faults [marker_count DPL]
if { $failed && $faults == 0 } {
  set faults "unknown, $message"
}
puts "report: placement faults $faults"

# Macros, with the grids that their origins keep to
set units [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
set track_pitch [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] 2]
set die [$block getDieArea]
puts [format "report: die %.3f %.3f %.3f %.3f" [expr { double([$die xMin]) / $units }] \
  [expr { double([$die yMin]) / $units }] [expr { double([$die xMax]) / $units }] [expr { double([$die yMax]) / $units }]]
puts [format "report: macro grid x %.3f from %.3f, y %.3f from 0" [expr { double($site_width) / $units }] \
  [expr { double($row_x) / $units }] [expr { double($track_pitch) / $units }]]
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  puts [format "report: macro %s %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [$inst getOrient] [expr { double([$box xMin]) / $units }] \
    [expr { double([$box yMin]) / $units }] [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
  incr macros
}
puts "report: macros $macros"

# Supply grid and pins
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  clear_markers PSM
  set failed [catch { check_power_grid -net [$net getName] } message]
  set faults [marker_count PSM]
  if { $failed && $faults == 0 } {
    set faults "unknown, $message"
  }
  puts "report: supply [$net getName] unconnected shapes $faults"
}
set open_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supply_pins
      if { $open_supply_pins <= 20 } {
        puts "report: open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "report: open supply pins $open_supply_pins"

# Wiring, once the design is routed
if { $routed } {
  set unrouted 0
  set signal_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    incr signal_nets
    if { [$net getWire] eq "NULL" } {
      incr unrouted
      if { $unrouted <= 20 } {
        puts "report: unrouted net: [$net getName]"
      }
    }
  }
  puts "report: unrouted nets $unrouted of $signal_nets"
  clear_markers report_drc
  drt::check_drc -output_file $::env(REPORTS_DIR)/${stage}_drc.rpt -marker_name report_drc
  puts "report: routing violations [marker_count report_drc]"
} else {
  puts "report: wiring not checked before routing"
}
puts "report: end"
