# Outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set utilization [expr { $::env(FLOOR_UTILIZATION) / 100.0 }]
set margin $::env(CORE_MARGIN)

# Sum cell and macro areas
# Each flop is counted at the area of its scan twin, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} twin] } {
    set master [$db findMaster $twin]
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size a 2:1 die around the core
# The core height is a multiple of 2.16 um, a whole number of rows and of M4 tracks, so that
# macros flush with its edges keep their pins on track.
set grid 2.16
set target [expr { ($cell_area + $macro_area) / $utilization }]
set height [expr { (-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $target)) / 4.0 }]
set height [expr { round($height / $grid) * $grid }]
set die_height [expr { $height + 2.0 * $margin }]
set die_width [expr { 2.0 * $die_height }]
set core_width [expr { $die_width - 2.0 * $margin }]
set core_area [expr { $core_width * $height }]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $height [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

# Hand the boxes to the floorplan step
if { ![env_var_exists_and_non_empty DIE_AREA] } {
  set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
  set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
} else {
  puts "outline: DIE_AREA is fixed at $::env(DIE_AREA)"
}

# Keep the ID's version tie cells
# Each version bit of ID comes from a tie cell of its own (instances *u_id_version.g_bit[N]*.tie), which
# a later version changes in metal. The floorplan's tie repair would replace each tie cell with a copy
# beside its load, under another name, so these are kept as synthesized, one load each.
set version_ties 0
foreach inst [$block getInsts] {
  if { [string match "TIE*" [[$inst getMaster] getName]] && [string match "*u_id_version.*" [$inst getName]] } {
    $inst setDoNotTouch 1
    incr version_ties
  }
}
puts "outline: $version_ties ID version tie cells kept"
if { $version_ties != 8 } {
  error "outline: found $version_ties ID version tie cells, not 8"
}
