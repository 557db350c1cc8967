# Unused spare cells

# Tell an unused spare cell by its connections
# A cell is an unused spare while each of its inputs lies on a net that a tie cell drives and none of
# its outputs has a load. A spare that a change has wired into the logic is then a cell like any other.
proc unused_spare { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return 0
      }
      continue
    }
    if { $net eq "NULL" } {
      return 0
    }
    set tied 0
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]] } {
        set tied 1
      }
    }
    if { !$tied } {
      return 0
    }
    incr inputs
  }
  return [expr { $inputs > 0 }]
}
