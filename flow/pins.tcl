# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Group the ports by edge
set groups [dict create west {act_* prm_*} east {out_*} south {axil_* clk axi_clk rst_n axi_rst_n scan_*}]
set edge_ports [dict create]
set unassigned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge ""
  dict for {side patterns} $groups {
    foreach pattern $patterns {
      if { [string match $pattern $name] } { set edge $side }
    }
  }
  if { $edge eq "" } {
    lappend unassigned $name
  } else {
    dict lappend edge_ports $edge $name
  }
}
if { [llength $unassigned] } {
  utl::error FLW 920 "pins: no edge for [join $unassigned {, }]"
}

# Find the edge spans that macros cover
# A macro within 5 um of an edge closes that stretch of the edge, widened by 2 um on each side.
set reach 5.0
set clearance 2.0
set excludes {}
set west_closed {}
set south_closed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  set x_span [format "%.3f-%.3f" [expr { max($die_left, $left - $clearance) }] [expr { min($die_right, $right + $clearance) }]]
  set y_span [format "%.3f-%.3f" [expr { max($die_bottom, $bottom - $clearance) }] [expr { min($die_top, $top + $clearance) }]]
  if { $left - $die_left < $reach } {
    lappend excludes -exclude left:$y_span
    lappend west_closed [expr { $bottom - $clearance }]
  }
  if { $die_right - $right < $reach } { lappend excludes -exclude right:$y_span }
  if { $bottom - $die_bottom < $reach } {
    lappend excludes -exclude bottom:$x_span
    lappend south_closed [expr { $left - $clearance }]
  }
  if { $die_top - $top < $reach } { lappend excludes -exclude top:$x_span }
}

# Streams in on the west edge, below the offset buffers
set west_top [expr { [llength $west_closed] ? [tcl::mathfunc::min {*}$west_closed] : $die_top }]
set_io_pin_constraint -pin_names [dict get $edge_ports west] \
  -region [format "left:%.3f-%.3f" [expr { $die_bottom + $clearance }] $west_top]

# Results out at the middle of the east edge
set middle [expr { ($die_bottom + $die_top) / 2.0 }]
set_io_pin_constraint -pin_names [dict get $edge_ports east] \
  -region [format "right:%.3f-%.3f" [expr { $middle - 10.0 }] [expr { $middle + 10.0 }]]

# Configuration, clocks, resets and scan on the south edge, west of the south bank row
set south_end [expr { [llength $south_closed] ? [tcl::mathfunc::min {*}$south_closed] : $die_right }]
set_io_pin_constraint -pin_names [dict get $edge_ports south] \
  -region [format "bottom:%.3f-%.3f" [expr { $die_left + $clearance }] $south_end]

place_pins -hor_layers M4 -ver_layers M5 {*}$excludes

# Fix every pin so that later steps leave them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "pins: [llength [$block getBTerms]] ports placed, west below $west_top um, south up to $south_end um"
