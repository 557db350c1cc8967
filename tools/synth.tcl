# Synthesis of dds

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting DESIGN_NAME]
set out [setting SYNTH_DIR]
file mkdir $out
set_thread_count [setting NUM_CORES 1]

# Read libraries, RVT ahead of LVT and macros last
puts "synth: reading [llength [setting SYNTH_LIB_FILES]] libraries"
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIB_FILES]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep registers as written
# Constant and equal registers stay so that the netlist pairs with the RTL bit for bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart in the report only
# The borders are optimised across, so the cells are grouped by unit without a cost in timing.
set_keep_hierarchy -all -across

# Read sources
set boxes {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend boxes -blackbox $module }
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}[setting SYNTH_SOURCES]
link_design

# Read constraints
set sdc_options {}
foreach dir [setting SYNTH_SDC_DIRS none] {
  if { $dir ne "none" } { lappend sdc_options -read_dir $dir }
}
read_sdc {*}$sdc_options [setting SDC_FILE]

# Keep the clock gates of the RTL
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if { [llength $gates] } { set_dont_touch $gates }

# Keep the tie cells of the RTL (the ID version bits), one for each bit and never shared
set ties [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"]
puts "synth: [llength $ties] tie cells of the RTL kept"
if { [llength $ties] } { set_dont_touch $ties }

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Write netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.rpt
report_cell_usage > $out/cells_by_unit.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
puts "synth: wrote $out/$top.v"
