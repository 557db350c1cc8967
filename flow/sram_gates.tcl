# SRAM clock gates beside their pins

# Find each clock gate that drives an SRAM clock pin
# The gates are fixed before placement just outside the macro's halo, level with the pin, so that
# every gated branch is a short wire of about the same length.
set block [ord::get_db_block]
set sram_gates {}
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
      if { [$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
        lappend sram_gates [list [$driver getInst] $inst $iterm]
      }
    }
  }
}
if { [llength $sram_gates] != 35 } {
  utl::error FLW 920 "sram_gates: [llength $sram_gates] SRAM clock gates found, expected 35"
}

# Size the gates for the SRAM clock pin
# A pin loads 25 fF, which the synthesized ICGx1 drives with 380 ps of slew at SS.
set gate_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
foreach entry $sram_gates {
  [lindex $entry 0] swapMaster $gate_master
}

# Note the boxes that are taken in the rows
set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock] } {
    lappend taken [$inst getBBox]
  }
}

proc overlaps { box taken } {
  lassign $box x0 y0 x1 y1
  foreach other $taken {
    if { [$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0 } {
      return 1
    }
  }
  return 0
}

# Place each gate in the row piece that the pin faces, as near the macro as the end caps allow
foreach entry $sram_gates {
  lassign $entry gate macro iterm
  set pin [$iterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set macro_box [$macro getBBox]
  set west [expr { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x }]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if { [$box yMin] > $pin_y || $pin_y >= [$box yMax] } {
      continue
    }
    if { $west && [$box xMax] <= [$macro_box xMin] && ($row eq "" || [$box xMax] > [[$row getBBox] xMax]) } {
      set row $candidate
    } elseif { !$west && [$box xMin] >= [$macro_box xMax] && ($row eq "" || [$box xMin] < [[$row getBBox] xMin]) } {
      set row $candidate
    }
  }
  if { $row eq "" } {
    utl::error FLW 921 "sram_gates: no row beside [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set origin [lindex [$row getOrigin] 0]
  if { $west } {
    set x [expr { $origin + (([$row_box xMax] - $width - $origin) / $site) * $site }]
    set step [expr { -$site }]
  } else {
    set x [$row_box xMin]
    set step $site
  }
  set y [$row_box yMin]
  while { [overlaps [list $x $y [expr { $x + $width }] [expr { $y + $height }]] $taken] } {
    set x [expr { $x + $step }]
    if { $x < [$row_box xMin] || $x + $width > [$row_box xMax] } {
      utl::error FLW 922 "sram_gates: no free site beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
  $gate setOrient [$row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend taken [$gate getBBox]
  puts [format "sram_gates: %s at %.3f %.3f for %s/%s" [$gate getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [$macro getName] [[$iterm getMTerm] getName]]
}
