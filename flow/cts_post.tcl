# After the clock tree

set block [ord::get_db_block]

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a clock buffer of its own beside its pins, fed from the parent of the leaf, among
# those of its own registers, whose driver stands nearest. The SRAM is then clocked at the level of
# its registers. An SRAM clock pin loads 25 fF, so the pins would overload a shared leaf.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set sram_pins [dict create]
foreach pin $::sram_clock_pins {
  lassign $pin macro mterm flops
  dict lappend sram_pins $macro [list $mterm $flops]
}
dict for {macro pins} $sram_pins {
  set inst [$block findInst $macro]
  set macro_box [$inst getBBox]
  set iterms {}
  set leaves [dict create]
  foreach pin $pins {
    lassign $pin mterm flops
    lappend iterms [$inst findITerm $mterm]
    foreach flop $flops {
      set net [[[$block findInst $flop] findITerm CLK] getNet]
      dict set leaves [$net getName] $net
    }
  }
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Find the nearest leaf driver
  set leaf ""
  set best 0
  dict for {name net} $leaves {
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } { continue }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $leaf eq "" || $distance < $best } {
        set leaf [$driver getInst]
        set best $distance
      }
    }
  }
  set parent [[$leaf getFirstInput] getNet]

  # Add the SRAM's own buffer on the far side of its pin edge
  set name [regsub -all {[^A-Za-z0-9_]+} $macro _]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  set side [expr { abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1 }]
  $buffer setLocation [expr { $pin_x + $side * [ord::microns_to_dbu 2.0] }] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts_post: %s clocked by %s from %s" $macro [$buffer getName] [$parent getName]]
}

# Read the constraints again with the tree in place
# The port budgets then count from the register nearest the mean clock arrival, which the SDC picks
# on the arrivals that it finds. Estimate the wires first, so that the new SRAM clock nets load the
# tree as they will, and again after the SDC, whose loads the first estimate has not seen.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sort register clock pins by clock
set clock_pins [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 && [dict exists $clock_pins [get_name $clocks]] } {
    dict lappend clock_pins [get_name $clocks] $pin
  }
}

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
