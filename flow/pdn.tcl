# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, sparse straps on M5 and M6 for the signal layers' sake, and a mesh on M8 and
# M9 whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.12 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4 -extend_to_boundary

# Join the layers
# M6 and M8 both run east-west, so M8 reaches down to the M5 straps through M6 and M7. The cut
# pitches keep the stacked V6 and V7 cuts and the V8 cuts at the spacing that the rule deck asks for.
# Each stack is held to 7 rows of cuts, because a full-height stack leaves M6 pads as tall as an M8
# strap, over the 0.64 um that the rule deck allows, and its V6 and V7 arrays then differ by a row,
# which leaves the last V7 cut without its M7 enclosure.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAMs' supply pins run east-west on M4 across the whole macro, so M5 straps over each macro
# take them up to the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && [lsearch -exact $macro_masters $master] < 0 } {
    lappend macro_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}

# Strap the macros
# Straps of 0.216 um take three columns of cuts in each stack, because a bank's current reaches the
# mesh through these straps alone. The pitch and offset keep four pairs on every bank. pdngen drops
# a strap within spacing of another macro's halo, and at 2.16 and 0.54 um it dropped the west pair
# of the east bank in each back-to-back pair, which stands 0.44 um from its neighbour.
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.136 -offset 0.828
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
