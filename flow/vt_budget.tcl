# SLVT budget

source $::env(FLOW_SCRIPTS)/unused_spare.tcl

# Swap SLVT cells with setup slack to their LVT twins
# Repair sizes whole cones to SLVT, most of them on paths that meet. Cells are taken back to LVT in
# order of slack, in batches; a batch that costs worst slack is undone and the batch size halved.
# The twins share footprint and pins, so placement and routes stay valid. Unused spares keep the
# flavour that their region's settings give them, although no timed path reaches them.
proc hold_vt_budget { share margin } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set total 0
  set slvt_count 0
  set candidates {}
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isPhysicalOnly] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr total
    if { [string match *_SL [$master getName]] } { incr slvt_count }
    if { ![regsub {_SL$} [$master getName] {_L} twin_name] } { continue }
    if { [unused_spare $inst] } {
      incr spares
      continue
    }
    set twin [$db findMaster $twin_name]
    if { $twin eq "NULL" } { continue }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if { $pin_slack ne "INF" && $pin_slack < $slack } { set slack $pin_slack }
      }
    }
    if { $slack > $margin } {
      lappend candidates [list $inst $twin $master $slack]
    }
  }
  set limit [expr { int($share / 100.0 * $total) }]
  set start_wns [worst_slack -max]
  puts [format "vt_budget: %d of %d cells SLVT, aim %d, %d with slack over %.0f ps, %d unused SLVT spares kept, worst slack %.1f ps" \
    $slvt_count $total $limit [llength $candidates] $margin $spares $start_wns]

  set candidates [lsort -real -decreasing -index 3 $candidates]
  set batch 512
  set index 0
  set skips 0
  while { $slvt_count > $limit && $index < [llength $candidates] && $skips < 20 } {
    set group [lrange $candidates $index [expr { $index + $batch - 1 }]]
    foreach item $group {
      lassign $item inst twin
      $inst swapMaster $twin
    }
    if { [worst_slack -max] >= $start_wns - 0.5 } {
      incr slvt_count -[llength $group]
      incr index [llength $group]
      continue
    }
    foreach item $group {
      lassign $item inst twin master
      $inst swapMaster $master
    }
    if { $batch > 8 } {
      set batch [expr { $batch / 2 }]
    } else {
      incr index $batch
      incr skips
      set batch 128
    }
  }
  puts [format "vt_budget: %d of %d cells SLVT (%.1f%%), worst slack %.1f ps" \
    $slvt_count $total [expr { 100.0 * $slvt_count / $total }] [worst_slack -max]]
}
