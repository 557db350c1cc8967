# After detailed routing

# Route again the nets that the router leaves with violations
# A few nets at the bank pins can end the router's passes with spacing faults against the SRAM's own
# pins. Routed again alone they meet the same fault, since a neighbouring pin's wire holds the better
# access, so the nets on the macro pins within a micron of each marker are routed again with them,
# from new guides, up to three rounds.
proc markers { report } {
  set found {}
  if { ![file exists $report] } {
    return $found
  }
  set handle [open $report]
  set sources {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    if { [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend found [list $sources [list $x0 $y0 $x1 $y1]]
    }
  }
  close $handle
  return $found
}

proc nets_to_route { report reach } {
  set block [ord::get_db_block]
  set names {}
  foreach marker [markers $report] {
    lassign $marker sources box
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set x0 [expr { $x0 - $reach }]
    set y0 [expr { $y0 - $reach }]
    set x1 [expr { $x1 + $reach }]
    set y1 [expr { $y1 + $reach }]
    foreach source $sources {
      if { [string match net:* $source] } {
        lappend names [string range $source 4 end]
      } elseif { [string match inst:* $source] } {
        set inst [$block findInst [string range $source 5 end]]
        if { $inst eq "NULL" } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
            continue
          }
          set pin [$iterm getBBox]
          if { [$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0 } {
            lappend names [$net getName]
          }
        }
      }
    }
  }
  return [lsort -unique [lmap name $names { expr { $name in {VDD VSS} ? [continue] : $name } }]]
}

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set reach [ord::microns_to_dbu 1.0]
for {set round 1} {$round <= 3} {incr round} {
  set names [nets_to_route $report $reach]
  if { ![llength $names] } {
    break
  }
  puts "drt_post: round $round, routing [llength $names] nets again: [join $names { }]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete $report
  detailed_route {*}$::all_args
}
puts "drt_post: [llength [markers $report]] violations left"
