# Daydream-DDS scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high, because this mode only shifts the chains. Every clock
# gate is then open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
# The SRAMs have only a typical view, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Set drivers and loads ahead of the budgets, because the mean clock arrival
# is timed once and a later load would not be seen in it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {act_ready prm_ready}]

# clk: budgets from the mean clock arrival
set core_clock [at_mean_arrival clk]

# clk: activation and parameter streams
set west_inputs [get_ports {act_valid act_data* prm_valid prm_tag* prm_data*}]
set west_outputs [get_ports {act_ready prm_ready}]
set_input_delay {*}$core_clock -max 270 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 270 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# clk: result stream
set east_inputs [get_ports out_ready]
set east_outputs [get_ports {out_valid out_data*}]
set_input_delay {*}$core_clock -max 305 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 305 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# clk: core reset
set_input_delay {*}$core_clock -max 340 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# clk: scan chains 0 to 14
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 2500 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 2500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]

# axi_clk: budgets from the mean clock arrival
set axi_clock [at_mean_arrival axi_clk]

# axi_clk: AXI4-Lite slave
set axi_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axi_clock -max 750 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 750 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# axi_clk: configuration reset
set_input_delay {*}$axi_clock -max 680 [get_ports axi_rst_n]
set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]

# axi_clk: scan chain 15
set_input_delay {*}$axi_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[15]}]
