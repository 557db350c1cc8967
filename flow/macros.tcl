# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [expr { $core_right - $core_left }]

# Place x on the site grid and y on the M4 track grid, so that every pin lands on a track
proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# Step x along the site grid until the pin edge lies midway between two M5 tracks
# A vertical track through a pin shape draws the router into a via at the pin's outer edge, which
# crowded M4 along whole pin edges into spacing faults. Between tracks every pin leaves on M4.
proc on_pin_phase { x pin_offset pin_width direction } {
  set pitch 0.048
  for {set step 0} {$step < 8} {incr step} {
    set centre [expr { $x + $pin_offset + $pin_width / 2.0 }]
    set phase [expr { $centre - floor($centre / $pitch) * $pitch }]
    if { abs($phase - 0.036) < 0.0031 } { return $x }
    set x [expr { $x + $direction * 0.054 }]
  }
  utl::error FLW 913 "macros: no site puts the pins of a macro at $x between M5 tracks"
}

proc macros_of { master_name } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc put { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-3s %8.3f %8.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set site 0.054
set track 0.048

# Activation banks
# Two rows of eight from the west quarter's edge, one flush with the north edge and one with the
# south edge. Each pair is a mirrored and a plain bank whose pin edges face a shared channel.
set banks [macros_of fakeregfile_128x64]
if { [llength $banks] != 16 } {
  utl::error FLW 910 "macros: [llength $banks] activation banks, expected 16"
}
set bank_width 8.36
set bank_height 33.6
set bank_channel 17.28

# Keep pairs apart back to back
# The bank width is off the site grid, so pairs that nearly abut leave slivers narrower than the
# M1 to M3 spacing between their obstructions.
set back_gap 0.2

# Give each channel two banks of the same column parity
# A beat writes its even pixel into the even banks and its odd pixel into the odd banks, so each
# write-data bit is one net to the four banks of a parity in a row. With the odd banks in the two
# west channels and the even banks in the two east ones, such a net spans two neighbouring channels
# and crosses two banks instead of six.
set bank_order {1 3 5 7 0 2 4 6}
set bank_west [snap [expr { $core_left + $core_width / 4.0 }] $site]
set rows [list [snap [expr { $core_top - $bank_height }] $track] $core_bottom]
foreach row_y $rows first {0 8} {
  set x $bank_west
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [on_pin_phase $x [expr { $bank_width - 0.024 }] 0.024 1]
    set plain_x [on_pin_phase [snap_up [expr { $x + $bank_width + $bank_channel }] $site] 0 0.024 1]
    put [lindex $banks [expr { $first + [lindex $bank_order [expr { 2 * $pair }]] }]] $x $row_y MY
    put [lindex $banks [expr { $first + [lindex $bank_order [expr { 2 * $pair + 1 }]] }]] $plain_x $row_y R0
    set x [snap_up [expr { $plain_x + $bank_width + $back_gap }] $site]
  }
}

# Offset buffers
# A mirrored pair in the north-west corner, pins facing a channel that opens to the south.
set buffers [macros_of fakeram_256x128]
if { [llength $buffers] != 2 } {
  utl::error FLW 911 "macros: [llength $buffers] offset buffers, expected 2"
}
set buffer_width 16.72
set buffer_height 84.0
set buffer_channel 17.28
set buffer_y [snap [expr { $core_top - $buffer_height }] $track]
put [lindex $buffers 0] [on_pin_phase [snap $core_left $site] [expr { $buffer_width - 0.024 }] 0.024 1] $buffer_y MY
put [lindex $buffers 1] [on_pin_phase [snap_up [expr { $core_left + $buffer_width + $buffer_channel }] $site] 0 0.024 1] \
  $buffer_y R0

# Parameter memory
# Flush with the north-east corner, pins facing west.
set params [macros_of fakeram7_64x256]
if { [llength $params] != 1 } {
  utl::error FLW 912 "macros: [llength $params] parameter memories, expected 1"
}
set param_width 33.25
set param_height 46.8
put [lindex $params 0] [on_pin_phase [snap [expr { $core_right - $param_width }] $site] 0 0.036 -1] \
  [snap [expr { $core_top - $param_height }] $track] R0
