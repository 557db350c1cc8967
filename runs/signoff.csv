name,figure,value
dds,bench_sustained_pct,98
dds,cell_area_um2,13816.5
dds,core_area_um2,35290.6
dds,die_area_um2,37035.5
dds,excepted_endpoints,0
dds,exceptions,2
dds,hold_slack_ns,0.009231
dds,period_ns,0.68
dds,power_mw,107.366
dds,setup_slack_ns,0.010595
dds,synth_cells,86252
dds,timed_endpoints,53534
dds,wire_length_um,672669
dds-vt,bench_sustained_pct,98
dds-vt,cell_area_um2,13816.5
dds-vt,core_area_um2,35290.6
dds-vt,die_area_um2,37035.5
dds-vt,excepted_endpoints,0
dds-vt,exceptions,2
dds-vt,hold_slack_ns,0.009231
dds-vt,period_ns,0.68
dds-vt,power_mw,106.578
dds-vt,setup_slack_ns,0.007842
dds-vt,synth_cells,86252
dds-vt,timed_endpoints,53534
dds-vt,wire_length_um,672669
