# Before global routing

# Lower the routing reserve on M6
# No pin of the block lies on M6 or above, so M6 carries through-routes and vias alone, and over the
# banks it is the only horizontal layer. The stock 25% reserve hid tracks there that the detailed
# router can use. A region setting only adds to the layer's reserve, so the layer's own is lowered.
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

# Keep vias off the bank pins' inner side
# Each bank's M4 supply stripes start 0.048 um inside its pin edge, and the M5 track 0.036 um inside
# the plain banks' pins let the router drop a via there, whose M4 landing reaches the stripe (57
# shorts and spacing faults on the plain banks, which rerouting did not clear). A V4 obstruction
# between the pins and the end of the macro's M4 opening leaves each pin its via on the channel side.
set block [ord::get_db_block]
set via_layer [[ord::get_db_tech] findLayer V4]
set opening [ord::microns_to_dbu 0.1]
set gap [ord::microns_to_dbu 0.001]
set strips 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } { continue }
  set box [$inst getBBox]
  set pin_x0 [$box xMax]
  set pin_x1 [$box xMin]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } { continue }
    set pin [$iterm getBBox]
    set pin_x0 [expr { min($pin_x0, [$pin xMin]) }]
    set pin_x1 [expr { max($pin_x1, [$pin xMax]) }]
  }
  if { $pin_x0 == [$box xMin] } {
    set x0 [expr { $pin_x1 + $gap }]
    set x1 [expr { [$box xMin] + $opening }]
  } else {
    set x0 [expr { [$box xMax] - $opening }]
    set x1 [expr { $pin_x0 - $gap }]
  }
  odb::dbObstruction_create $block $via_layer $x0 [$box yMin] $x1 [$box yMax]
  incr strips
}
puts "grt_pre: $strips bank pin strips kept free of V4"
