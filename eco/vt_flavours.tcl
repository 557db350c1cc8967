# Vt recovery flavours onto the repaired layout

# The Vt recovery ECO recovers on release 1.3's finished database, so that its choices stay those of
# run 027, and its flavours are then set on the layout with the AXI4-Lite reset repair. Both layouts
# have the same cells in the same places, and flavours of a cell share footprint and pins, so no
# wire changes.
#
# The session reads FLAVOURS_DB (the repaired closed layout) and the cell masters of FLAVOURS_FROM
# (the Vt recovery ECO's DEF), and writes FLAVOURS_OUT_DB, FLAVOURS_OUT_DEF and FLAVOURS_OUT_NETLIST.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLAVOURS_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the masters of the Vt recovery ECO's cells
set masters [dict create]
set handle [open $::env(FLAVOURS_FROM)]
set in_components 0
while { [gets $handle line] >= 0 } {
  if { [regexp {^COMPONENTS } $line] } {
    set in_components 1
  } elseif { [regexp {^END COMPONENTS} $line] } {
    break
  } elseif { $in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] } {
    dict set masters $name $master
  }
}
close $handle
if { [dict size $masters] == 0 } {
  error "vt_flavours: no cells read from $::env(FLAVOURS_FROM)"
}

# Swap each cell whose flavour differs
set swapped 0
set missing 0
set matched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr missing
    puts "vt_flavours: $name is not in the Vt recovery layout"
    continue
  }
  incr matched
  set wanted [dict get $masters $name]
  set master [$inst getMaster]
  if { [$master getName] eq $wanted } {
    continue
  }
  set flavour [$db findMaster $wanted]
  if { $flavour eq "NULL" || [regsub {_ASAP7_75t_(R|L|SL)$} $wanted ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] ""] } {
    error "vt_flavours: $name is [$master getName] here and $wanted in the Vt recovery layout"
  }
  $inst swapMaster $flavour
  incr swapped
}
puts "vt_flavours: $matched cells matched, $swapped swapped, $missing not in the Vt recovery layout"
if { $missing } {
  error "vt_flavours: $missing cells are missing from the Vt recovery layout"
}

# Write the database, DEF and netlist
write_db $::env(FLAVOURS_OUT_DB)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(FLAVOURS_OUT_DEF)
write_verilog $::env(FLAVOURS_OUT_NETLIST) -remove_cells [find_physical_only_masters]
