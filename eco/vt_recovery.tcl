# Vt recovery ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_DB is the finished database before the port setup swaps, which follow on this ECO's result.
read_db $::env(ECO_DB)
set eco_dir $::env(ECO_DIR)

# Time the closed layout on its extracted wires
# The SPEF is the final extraction of this layout, which OpenROAD makes from the final DEF as sign-off
# does. Extraction in this session would drop the router's patches from the database that the ECO
# writes, and the ECO changes no wire, so the SPEF holds for the result too. The session holds the
# slow corner alone, and reads the wires ahead of the SDC and again after it, because the port budgets
# count from the register that the SDC finds nearest the mean clock arrival. Read with no wires and two
# corners, the budgets of run 012 started 8 ps early at SS.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Summarize timing, slews and leakage
# Setup and hold are read at the slow corner, and the fast corner's hold in a session of its own after
# the ECO. Slews are counted over Liberty's 320 ps at SS. Leakage is that of the standard cells at the
# slow corner.
proc eco_summary { label } {
  set over 0
  set worst 0.0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      set worst [expr { max($worst, $slew) }]
      if { $slew > 320.0 } { incr over }
    }
  }
  set power [sta::design_power [sta::find_corner slow]]
  set leakage [expr { [lindex $power 2] - [lindex $power 18] }]
  puts [format "vt_recovery: %s: slow setup %.1f ps, slow hold %.1f ps, setup TNS %.1f ps" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
  puts [format "vt_recovery: %s: worst slew %.1f ps, %d pins over 320 ps, leakage %.1f uW" \
    $label $worst $over [expr { $leakage * 1e6 }]]
}
eco_summary before

# Worst setup slack, hold slack and slew of an instance
# Slacks are the worst at its signal pins. The slew is the largest at its outputs
# and at the pins that they drive.
proc instance_timing { inst } {
  set setup 1e9
  set hold 1e9
  set slew 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL" } {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if { $pin_setup ne "INF" && $pin_setup < $setup } { set setup $pin_setup }
    if { $pin_hold ne "INF" && $pin_hold < $hold } { set hold $pin_hold }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set slew [expr { max($slew, [get_property [sta::db_to_sta_pin $load] slew_max]) }]
      }
    }
  }
  return [list $setup $hold $slew]
}

# Collect the cones that release 1.4 lengthens
# Release 1.4 puts its saturation gates between the result registers and the output FIFO, and two
# gates into the read-back of CONFIG bit 10, built from spare cells in metal alone. The cells from the
# result registers to the FIFO's registers, those into the FIFO head (out_data) and those into the
# slave's read data register keep their flavours, so that these paths keep the slack that the trial
# mapping of release 1.4 counts on, rather than the margin that the swaps stop at.
proc register_cone { pattern direction } {
  set block [ord::get_db_block]
  set front {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]] } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" } { continue }
      if { ($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal]
           && [[$iterm getMTerm] getName] eq "D") } {
        lappend front [$iterm getNet]
      }
    }
  }
  set cone [dict create]
  set seen [dict create]
  while { [llength $front] } {
    set front [lassign $front net]
    if { [dict exists $seen [$net getId]] } { continue }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } { continue }
      if { $direction eq "out" && ![$iterm isInputSignal] } { continue }
      if { $direction eq "in" && ![$iterm isOutputSignal] } { continue }
      if { [dict exists $cone [$inst getName]] } { continue }
      dict set cone [$inst getName] $inst
      foreach next [$inst getITerms] {
        if { [$next getNet] eq "NULL" || [$next getSigType] ne "SIGNAL" } { continue }
        if { ($direction eq "out" && [$next isOutputSignal]) || ($direction eq "in" && [$next isInputSignal]) } {
          lappend front [$next getNet]
        }
      }
    }
  }
  return $cone
}

proc cone_slack { cone } {
  set worst 1e9
  dict for {name inst} $cone {
    set worst [expr { min($worst, [lindex [instance_timing $inst] 0]) }]
  }
  return $worst
}

set result_cone [register_cone {requant.out_pixel*} out]
set head_cone [register_cone {out_fifo.out_data*} in]
set read_cone [register_cone {slave.axil_rdata*} in]
set kept_cones [dict merge $result_cone $head_cone $read_cone]
if { [dict size $result_cone] == 0 || [dict size $head_cone] == 0 || [dict size $read_cone] == 0 } {
  error "vt_recovery: the result, FIFO head and read-back cones were not found"
}
set cones [list "result registers to FIFO" $result_cone "into FIFO head" $head_cone "into read data" $read_cone]
foreach {label cone} $cones {
  puts [format "vt_recovery: before: cone %s: %d cells, worst setup %.1f ps" $label [dict size $cone] [cone_slack $cone]]
}

# Find the cells that may change flavour, in order of setup slack
# Clock tree cells, cells under dont_touch (port and SRAM hold buffers, spare gates and ties) and the
# cones above keep their masters. So do registers, spare flops among them, because a register's clock
# pin load moves the clock arrivals, and with them the register that the port budgets count from:
# swapped registers took 0.6 ps of hold from an input port path at FF and left it under the final
# report's floor. Unused spares, told by their tied inputs and open outputs, keep the flavours of
# their region, which no timed path would otherwise hold.
source $::env(FLOW_SCRIPTS)/unused_spare.tcl
proc flavour_candidates { flavours target } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] || [$inst isPhysicalOnly] || [$inst isDoNotTouch]
         || [dict exists $::kept_cones [$inst getName]]
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
         || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || $flavour ni $flavours
         || [unused_spare $inst] } {
      continue
    }
    set twin [$db findMaster [regsub "_$flavour\$" [$master getName] "_$target"]]
    if { $twin eq "NULL" } {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clocked 1
      }
    }
    if { $clocked } {
      continue
    }
    lassign [instance_timing $inst] setup hold slew
    if { $setup > $::setup_margin } {
      lappend candidates [list $inst $twin $master $setup $hold $slew]
    }
  }
  return [lsort -real -decreasing -index 3 $candidates]
}

# Swap one group and take back what breaks timing
# A swapped cell must keep its setup slack above the margin, its hold slack at or above the smaller
# of the margin and its slack before, and its slews under the ceiling or no worse than before.
# Failing cells are taken back until the rest pass. A group that still costs worst slack is taken
# back whole. Returns the cells that stay swapped and those taken back.
proc swap_group { group } {
  foreach item $group {
    lassign $item inst twin
    $inst swapMaster $twin
  }
  set kept $group
  set failed {}
  while { [llength $kept] } {
    set passing {}
    set failing {}
    foreach item $kept {
      lassign $item inst twin master setup hold slew
      lassign [instance_timing $inst] new_setup new_hold new_slew
      if { $new_setup > $::setup_margin && $new_hold >= min($::hold_margin, $hold)
           && $new_slew <= max($::slew_ceiling, $slew) } {
        lappend passing $item
      } else {
        lappend failing $item
      }
    }
    if { ![llength $failing] } {
      break
    }
    foreach item $failing {
      lassign $item inst twin master
      $inst swapMaster $master
    }
    set kept $passing
    lappend failed {*}$failing
  }
  if { [llength $kept] && ([worst_slack -max] < $::setup_floor || [worst_slack -min] < $::hold_floor) } {
    foreach item $kept {
      lassign $item inst twin master
      $inst swapMaster $master
    }
    lappend failed {*}$kept
    set kept {}
  }
  return [list $kept $failed]
}

# Swap in order of slack, in shrinking groups
# Cells on one path share its slack, so a large group can fail together where smaller ones pass. Each
# round takes the cells that failed before, with their slack timed afresh, in groups a quarter the size.
proc swap_flavour { flavours target } {
  set swapped 0
  foreach size {2048 512 128 32 8} {
    set candidates [flavour_candidates $flavours $target]
    set failed 0
    for { set index 0 } { $index < [llength $candidates] } { incr index $size } {
      set group [lrange $candidates $index [expr { $index + $size - 1 }]]
      lassign [swap_group $group] kept rejected
      incr swapped [llength $kept]
      incr failed [llength $rejected]
    }
    puts [format "vt_recovery: %s to %s in groups of %d: %d candidates, %d taken back, %d swapped so far, worst setup %.1f ps" \
      [join $flavours /] $target $size [llength $candidates] $failed $swapped [worst_slack -max]]
    if { $failed == 0 } {
      break
    }
  }
}

# Margins (ps)
# The setup margin (ECO_SETUP_MARGIN) is the setup reserve plus what this session can read above
# sign-off's slack, 4.5 ps at most on input paths and 0.8 ps on SRAM read paths. The slew ceiling
# stays under Liberty's 320 ps at SS. Hold is only guarded, since a slower cell adds to it. The floors
# keep worst slack where it was, for the paths below the margin that no swap touches.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin 5.0
set slew_ceiling 300.0
set setup_floor [expr { min([worst_slack -max], $setup_margin) }]
set hold_floor [expr { min([worst_slack -min], $hold_margin) }]

# Swap LVT and SLVT cells to RVT, then what SLVT is left to LVT
swap_flavour {L SL} R
swap_flavour {SL} L
eco_summary swapped
foreach {label cone} $cones {
  puts [format "vt_recovery: after: cone %s: %d cells, worst setup %.1f ps" $label [dict size $cone] [cone_slack $cone]]
}

# Write the ECO database, DEF and netlist
write_db $eco_dir/dds_vt.odb
write_def $eco_dir/dds_vt.def
write_verilog $eco_dir/dds_vt.v

# Time the result on the same wires
eco_summary after
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Stop on any slack that the swaps have broken
foreach delay {max min} {
  set slack [worst_slack -$delay]
  if { $slack < 0 } {
    error "vt_recovery: slow $delay slack $slack ps is negative after the ECO"
  }
}
