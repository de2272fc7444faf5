name,figure,value
fwc_bank,bench_link_utilization_pct,100
fwc_bank,cell_area_um2,3710
fwc_bank,core_area_um2,23725.5
fwc_bank,die_area_um2,24416.5
fwc_bank,excepted_endpoints,0
fwc_bank,exceptions,4
fwc_bank,hold_slack_ns,0.009551
fwc_bank,period_ns,0.7407
fwc_bank,power_mw,80.0025
fwc_bank,setup_slack_ns,0.017836
fwc_bank,synth_cells,14885
fwc_bank,timed_endpoints,28954
fwc_bank,wire_length_um,535738
fwc_top,bench_link_utilization_pct,100
fwc_top,cell_area_um2,26226.2
fwc_top,core_area_um2,70405.7
fwc_top,die_area_um2,71566.5
fwc_top,excepted_endpoints,2466
fwc_top,exceptions,24
fwc_top,hold_slack_ns,0.006711
fwc_top,max_delays_ns,0.6
fwc_top,period_ns,0.7407
fwc_top,power_mw,165.857
fwc_top,setup_slack_ns,0.01151
fwc_top,synth_cells,99268
fwc_top,timed_endpoints,180564
fwc_top,wire_length_um,1.38697e+06
