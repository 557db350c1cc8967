# Read-data registers in their bank channels

# Keep each bank's read-data registers in the channel that its pins face
# Left free, the placer pulls the registers of the east banks 40 to 100 um west toward the crossbar,
# and their read-data nets then run east-west over the banks, where M6 is the only open layer, and
# overflow at the pin edges they cross. Each channel gets a region that holds the registers which its
# banks' read-data pins drive, and other cells may stand in it too. The region keeps to the part of the
# channel next to the street (BANK_REGISTER_DEPTH, um), because the tree builder leaves its buffers at
# the channel's mouth, and registers deeper in were clocked up to 40 ps late over the leaf wires.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } { continue }
  set box [$inst getBBox]
  set registers {}
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
    set pin_x [[$iterm getBBox] xMin]
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
        lappend registers [$load getInst]
      }
    }
  }
  set side [expr { $pin_x == [$box xMin] ? "west" : "east" }]
  lappend banks [list $side [$box xMin] [$box xMax] [$box yMin] [$box yMax] $registers]
}

# Pair each bank whose pins face east with the next bank east of it in its row
set index 0
foreach bank $banks {
  lassign $bank side x0 x1 y0 y1 registers
  if { $side ne "east" } { continue }
  set partner ""
  foreach other $banks {
    lassign $other other_side other_x0 other_x1 other_y0
    if { $other_side eq "west" && $other_y0 == $y0 && $other_x0 > $x1
         && ($partner eq "" || $other_x0 < [lindex $partner 1]) } {
      set partner $other
    }
  }
  if { $partner eq "" } {
    error "bank_regions: no bank faces the channel east of the bank at [ord::dbu_to_microns $x0] um"
  }
  set members [lsort -unique [concat $registers [lindex $partner 5]]]
  set region [odb::dbRegion_create $block "bank_channel_$index"]
  $region setRegionType INCLUSIVE
  set depth [ord::microns_to_dbu $::env(BANK_REGISTER_DEPTH)]
  if { $y0 > [[$block getCoreArea] yMin] + ([[$block getCoreArea] dy] / 2) } {
    odb::dbBox_create $region $x1 $y0 [lindex $partner 1] [expr { $y0 + $depth }]
  } else {
    odb::dbBox_create $region $x1 [expr { $y1 - $depth }] [lindex $partner 1] $y1
  }
  set group [odb::dbGroup_create $region "bank_channel_$index"]
  foreach register $members {
    $group addInst $register
  }
  puts [format "bank_regions: channel %d from %.3f to %.3f um at y %.2f um: %d registers" $index \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns [lindex $partner 1]] [ord::dbu_to_microns $y0] [llength $members]]
  incr index
}
if { $index != 8 } {
  error "bank_regions: found $index bank channels, not 8"
}
