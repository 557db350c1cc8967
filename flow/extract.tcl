# Final extraction

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the platform's via resistance
# A DEF read with the kit's LEF leaves every cut at 0 ohm. setRC.tcl gives the values in kohm.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]]
close $rc_file
if { ![llength $vias] } {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohms * 1000.0 }]
  puts [format "extract: %s %.1f ohm" $layer [expr { $kilohms * 1000.0 }]]
}

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
