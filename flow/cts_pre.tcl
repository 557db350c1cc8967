# Before the clock tree

# Take the SRAM clock gates off the clock net
# The tree builder would balance each gate's clock pin with the registers, and the SRAM behind it
# would then be clocked late by the gate's delay, which costs hold at the SRAM's pins. Each gate is
# put back after the tree at a point of the register tree that is early by its branch delay.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if { [$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]] } {
        set clock_pin [$gate findITerm CLK]
        lappend ::sram_clock_gates [list [$gate getName] [$inst getName] [[$iterm getMTerm] getName] \
          [[$clock_pin getNet] getName]]
        $clock_pin disconnect
      }
    }
  }
}
puts "cts_pre: [llength $::sram_clock_gates] SRAM clock gates taken off their clock nets"

# Free the unused spare flops for the tree builder, which stops on a dont_touch flop
source $::env(FLOW_SCRIPTS)/unused_spare.tcl
set ::spare_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [$inst isDoNotTouch] && [unused_spare $inst] } {
    $inst setDoNotTouch 0
    lappend ::spare_flops $inst
  }
}
puts "cts_pre: [llength $::spare_flops] unused spare flops freed for the tree"

# Bound the tree's skew
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -max_skew $::env(CTS_MAX_SKEW)]
