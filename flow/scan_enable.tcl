# Scan enable tree

# Repair the scan_en tree and hold it
# The functional constraints hold scan_en constant, and repair skips a constant net, while sign-off
# checks the slew at every SE pin, clock gates included. The case is lifted for this repair only, and
# the margin covers the routed wires. Later timing repair sees no slack on the constant net and would
# remove or shrink the tree's buffers, so they are put under dont_touch.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]

  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set held 0
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
        incr held
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "scan_enable: $held cells of the scan_en tree held"
}
