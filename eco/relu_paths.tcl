# Slack of the ReLU ECO's new paths

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set corner [lindex $::env(CORNERS) 0]

# Load the wires and constraints as the stage reports do
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

proc register_pin { name pin } {
  set cells [get_cells -quiet $name]
  if { [llength $cells] != 1 } {
    error "relu_paths: [llength $cells] cells match $name"
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

# Worst slack of the paths that a group names, in both checks at this corner
# A group with no path fails, so that a renamed cell cannot leave a path out.
proc report_group { label args } {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 {*}$args]
    if { ![llength $ends] } {
      error "relu_paths: no $delay path for $label"
    }
    set worst 1e30
    set endpoint ""
    foreach end $ends {
      set slack [get_property $end slack]
      if { $slack < $worst } {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
      }
    }
    puts [format "relu_paths: %-4s %-3s %-34s %4d paths, worst slack %7.1f ps at %s" \
      $::corner $delay $label [llength $ends] $worst $endpoint]
  }
}

set write_data [register_pin {slave.write_data\[9\]$*} D]
set config [register_pin {slave.relu$*} D]
set snapshot [register_pin {slave.snap_relu$*} D]
set job [register_pin {job.cfg_relu$*} D]
set retimed [register_pin {relu_retimed$*} D]
set retimed_clock [register_pin {relu_retimed$*} CLK]
set sign_inputs [get_pins eco_relu_sign_*/A]
set result_outputs [get_pins eco_relu_result_*/Y]
set result_clocks [get_pins -of_objects [get_cells {requant.out_pixel*}] -filter "lib_pin_name == CLK"]
set read_outputs [get_pins {eco_relu_read_bit8/Y eco_relu_read_bit9/Y}]

report_group "port to write data bit 9" -to $write_data
report_group "CONFIG write" -to $config
report_group "snapshot at START" -to $snapshot
report_group "snapshot to the job's copy" -to $job
report_group "job's copy to the retimed copy" -to $retimed
report_group "retimed copy to the FIFO" -from $retimed_clock -through $sign_inputs
report_group "result register to the FIFO" -from $result_clocks -through $result_outputs
report_group "CONFIG and ID read-back" -through $read_outputs
