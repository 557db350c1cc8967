# Tie cells of the SRAM pins

# Move each tie cell that drives one SRAM pin beside that pin, on the pin's side of the macro
# The floorplan's tie repair puts a tie cell near each constant pin (the banks' 1,024 write-mask
# pins), but a tenth of them ended on the far side of their bank, or beyond the next one, and their
# nets crossed the banks on M6, the only layer open there, to overflow. Detailed placement then
# legalizes each one where it is put here, just outside the halo, in the row of its pin and beside the
# tie cells before it in that row.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [lindex $::env(SPARE_MACRO_HALO) 0]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set stacked [dict create]
set moved 0
set far 0
foreach inst [$block getInsts] {
  if { ![string match "TIE*" [[$inst getMaster] getName]] || [$inst isDoNotTouch] } { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set output [$iterm getNet] }
  }
  if { $output eq "" } { continue }
  set loads [lmap iterm [$output getITerms] { expr { [$iterm getInst] eq $inst ? [continue] : $iterm } }]
  if { [llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock] } { continue }
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  if { $pin_x - [$macro xMin] < [$macro xMax] - $pin_x } {
    set x [expr { [$macro xMin] - $halo - [[$inst getMaster] getWidth] }]
  } else {
    set x [expr { [$macro xMax] + $halo }]
  }
  set row [expr { $pin_y / $row_height }]
  set key "[[[lindex $loads 0] getInst] getName] $x $row"
  set taken [expr { [dict exists $stacked $key] ? [dict get $stacked $key] : 0 }]
  dict set stacked $key [expr { $taken + 1 }]
  set width [[$inst getMaster] getWidth]
  set x [expr { $x < [$macro xMin] ? $x - $taken * $width : $x + $taken * $width }]
  lassign [$inst getLocation] old_x old_y
  if { abs($old_x - $x) > 4 * $halo } { incr far }
  $inst setLocation $x [expr { $row * $row_height }]
  incr moved
}
puts "sram_ties: $moved tie cells moved beside their SRAM pins, $far of them from over 4 halos away"
