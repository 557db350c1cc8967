# After the clock tree

set block [ord::get_db_block]

# Keep the unused spare flops again
foreach inst $::spare_flops {
  $inst setDoNotTouch 1
}

# Read the constraints again with the tree in place
# The port budgets then count from the register nearest the mean clock arrival, which the SDC picks
# on the arrivals that it finds. Estimate the wires first, and again after the SDC, whose loads the
# first estimate has not seen.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAM clock gates on the register tree
# Each gate's clock pin joins the clk tree where its SRAM pin, one gate delay later, meets the mean
# arrival of the registers that drive that pin's ports. The candidates are the nets from each of the
# ten leaf buffers nearest the gate up five levels of the tree, and each is timed in place. Fewer left
# the read clocks of banks 4, 6 and 7 up to 44 ps late, where the tree arrives late.
proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc driver_mean { macro clock_pin } {
  set instance [get_property [sta::db_to_sta_pin [$macro findITerm $clock_pin]] instance]
  set inputs {}
  foreach edge [get_timing_edges -of_objects $instance] {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    if { [get_property $from lib_pin_name] eq $clock_pin && [get_property $to direction] eq "input" } {
      lappend inputs $to
    }
  }
  set arrivals {}
  foreach pin [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
    if { [get_property $pin is_register_clock] && [string match SDFH* [get_property [get_property $pin instance] ref_name]] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { ![llength $arrivals] } {
    utl::error FLW 923 "cts_post: no register drives [$macro getName]/$clock_pin"
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Leaf buffers of the clk tree, behind no clock gate
# Walk the tree from the clk port through buffers alone, so that no SRAM gate hangs on a branch that
# a register clock gate switches.
set tree [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  foreach iterm [[lindex $tree $index] getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    lappend tree $output
    foreach sink [$output getITerms] {
      if { [string match SDFH* [[[$sink getInst] getMaster] getName]] } {
        lappend leaves $inst
        break
      }
    }
  }
}
puts "cts_post: [llength $tree] clk tree nets, [llength $leaves] leaf buffers"

# Nets from a leaf up to the root
proc ancestors { leaf levels } {
  set nets [list [[$leaf findITerm Y] getNet]]
  set inst $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set inst $driver
  }
  return $nets
}

proc nearest_leaves { leaves x y count } {
  set ranked {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    lappend ranked [list [expr { abs($lx - $x) + abs($ly - $y) }] $leaf]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr { $count - 1 }]] { lindex $entry 1 }]
}

# Try each gate on each candidate net and keep the best
# The gates are taken one at a time, each on the nets that it has met, so that each measures its
# branch with the loads of the gates before it.
proc sram_offset { gate macro pin_name target } {
  estimate_parasitics -placement
  return [expr { [arrival [$macro findITerm $pin_name]] - $target }]
}

foreach entry $::sram_clock_gates {
  lassign $entry gate_name macro_name pin_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set candidates {}
  foreach leaf [nearest_leaves $leaves $x $y 10] {
    foreach net [ancestors $leaf 5] {
      if { $net ni $candidates } {
        lappend candidates $net
      }
    }
  }
  set target ""
  set best ""
  foreach net $candidates {
    $clock_pin disconnect
    $clock_pin connect $net
    if { $target eq "" } {
      estimate_parasitics -placement
      set target [driver_mean $macro $pin_name]
    }
    set offset [sram_offset $gate $macro $pin_name $target]
    if { $best eq "" || abs($offset) < abs($best_offset) } {
      set best $net
      set best_offset $offset
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "cts_post: %s/%s on %s of %d nets, %+.1f ps from its drivers' mean %.1f ps" $macro_name $pin_name \
    [$best getName] [llength $candidates] $best_offset $target]
}
estimate_parasitics -placement

# Sort register clock pins by clock
# Flops on no clock, the unused spares among them, take no part in the latency means.
source $::env(FLOW_SCRIPTS)/unused_spare.tcl
set clock_pins [dict create clk {} axi_clk {}]
set unclocked 0
set spares 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 && [dict exists $clock_pins [get_name $clocks]] } {
    dict lappend clock_pins [get_name $clocks] $pin
  } elseif { ![llength $clocks] } {
    incr unclocked
    if { [unused_spare $inst] } { incr spares }
  }
}
puts [format "cts_post: %d clk and %d axi_clk flops, %d flops on no clock, %d of them unused spares" \
  [llength [dict get $clock_pins clk]] [llength [dict get $clock_pins axi_clk]] $unclocked $spares]

proc mean_latency { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { [llength $pins] ? $total / [llength $pins] : 0.0 }]
}

# Delay the axi_clk tree to the insertion delay of the clk tree
# Both clocks come from one root outside the block with aligned edges, so every crossing assumes
# equal insertion at its registers. The smaller tree gets buffers at its root until it matches.
set core_latency [mean_latency [dict get $clock_pins clk]]
set axi_latency [mean_latency [dict get $clock_pins axi_clk]]
puts [format "cts_post: mean latency clk %.1f ps, axi_clk %.1f ps" $core_latency $axi_latency]
set root [get_nets -of_objects [get_ports axi_clk]]
set step 0
while { $core_latency - $axi_latency > 10.0 && $step < 40 } {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_name $root] \
    -buffer_name axi_clk_balance -net_name axi_clk_balance
  estimate_parasitics -placement
  set axi_latency [mean_latency [dict get $clock_pins axi_clk]]
  incr step
}
puts [format "cts_post: %d buffers at the axi_clk root, mean latency axi_clk %.1f ps" $step $axi_latency]

# Repair setup and hold, keep SLVT within its budget, then legalize
repair_timing_helper
source $::env(FLOW_SCRIPTS)/vt_budget.tcl
hold_vt_budget $::env(VT_SLVT_BUDGET) $::env(VT_SWAP_MARGIN)

# Buffer scan_en again
# The tree builder moves clock gates toward their sinks, away from the scan_en buffers that placement
# gave them.
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
repair_scan_enable

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
