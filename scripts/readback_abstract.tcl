# Read back the abstract and timing models

proc stop { message } {
  puts "readback: error $message"
  exit 1
}

# Read the abstract over the kit's technology
if { [catch {
  read_lef $::env(READBACK_TECH_LEF)
  foreach lef $::env(READBACK_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(READBACK_LEF)
} message] } {
  stop "lef: $message"
}

# Report the macro's size and pins
set master [[ord::get_db] findMaster dds]
if { $master eq "NULL" } {
  stop "lef: no macro dds"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend supplies "[$mterm getName]:[join [lsort -unique $layers] +]"
  } else {
    incr signals
  }
}
puts [format "readback: lef class %s size %.3f %.3f signal_pins %d supply_pins %s" [$master getType] \
  [expr { [$master getWidth] / double($units) }] [expr { [$master getHeight] / double($units) }] \
  $signals [join [lsort $supplies] ,]]

# Read each corner's model and count its pins
foreach lib $::env(READBACK_LIBS) {
  if { [catch { read_liberty $lib } message] } {
    stop "liberty $lib: $message"
  }
  set name [file rootname [file tail $lib]]
  set cells [get_lib_cells -quiet $name/dds]
  if { [llength $cells] != 1 } {
    stop "liberty $lib: no cell dds in library $name"
  }
  set pins 0
  foreach pin [get_lib_pins $name/dds/*] {
    if { ![$pin is_bus] && ![$pin is_bundle] } {
      incr pins
    }
  }
  puts "readback: liberty $name pins $pins"
}
