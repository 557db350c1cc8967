# Before the clock tree

# Take the SRAM clock pins off the clock nets
# The tree builder would hang the SRAMs on a macro tree of their own, clocked well ahead of their
# registers. Each pin is noted with the registers that share its clock net, and is put back after the
# tree on the nearest leaf of their tree, so that the SRAM is clocked with its own registers.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    dict lappend clock_nets [$net getName] [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![dict exists $clock_nets [$net getName]] } { continue }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [dict get $clock_nets [$net getName]]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"
