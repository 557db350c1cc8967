name,figure,value
dds,bench_sustained_pct,98
dds,cell_area_um2,13518
dds,core_area_um2,35290.6
dds,die_area_um2,37035.5
dds,excepted_endpoints,0
dds,exceptions,2
dds,hold_slack_ns,0.008265
dds,period_ns,0.68
dds,power_mw,106.42
dds,setup_slack_ns,0.013278
dds,synth_cells,86519
dds,timed_endpoints,53514
dds,wire_length_um,641280
dds-relu,bench_sustained_pct,98
dds-relu,cell_area_um2,13529.2
dds-relu,core_area_um2,35290.6
dds-relu,die_area_um2,37035.5
dds-relu,excepted_endpoints,0
dds-relu,exceptions,2
dds-relu,hold_slack_ns,0.008299
dds-relu,period_ns,0.68
dds-relu,power_mw,105.799
dds-relu,setup_slack_ns,0.008187
dds-relu,synth_cells,87076
dds-relu,timed_endpoints,53534
dds-relu,wire_length_um,642293
dds-vt,bench_sustained_pct,98
dds-vt,cell_area_um2,13518
dds-vt,core_area_um2,35290.6
dds-vt,die_area_um2,37035.5
dds-vt,excepted_endpoints,0
dds-vt,exceptions,2
dds-vt,hold_slack_ns,0.008265
dds-vt,period_ns,0.68
dds-vt,power_mw,105.784
dds-vt,setup_slack_ns,0.009873
dds-vt,synth_cells,86519
dds-vt,timed_endpoints,53514
dds-vt,wire_length_um,641280
