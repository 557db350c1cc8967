# Pin placement

set block [ord::get_db_block]

# Put every signal pin where release 1.0 has it
# The pins are part of the released interface, so a table taken from the final DEF of release 1.0
# places them. The floorplan check still holds each pin to its edge, span and layers.
source $::env(FLOW_SCRIPTS)/release_pins.tcl
set tech [[ord::get_db] getTech]
set placed {}
foreach entry $::release_pins {
  lassign $entry name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 924 "pins: the released pin $name is no port of the netlist"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    utl::error FLW 925 "pins: port [$bterm getName] has no released position"
  }
}
puts "pins: [llength $placed] pins at their release 1.0 positions"

# Fix every pin so that later steps leave them
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
