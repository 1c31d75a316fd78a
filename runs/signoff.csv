name,figure,value
btb_bank,bench_cycles,10717
btb_bank,bench_lookup_rate,1
btb_bank,cell_area_um2,9415.28
btb_bank,core_area_um2,23134.4
btb_bank,die_area_um2,23134.4
btb_bank,excepted_endpoints,0
btb_bank,exceptions,2
btb_bank,hold_slack_ns,0.009231
btb_bank,period_ns,0.847
btb_bank,power_mw,39.4938
btb_bank,setup_slack_ns,0.051391
btb_bank,synth_cells,39769
btb_bank,timed_endpoints,52418
btb_bank,wire_length_um,511247
btb_top,bench_cycles,10717
btb_top,bench_lookup_rate,1
btb_top,cell_area_um2,2958.53
btb_top,core_area_um2,130738
btb_top,die_area_um2,130738
btb_top,excepted_endpoints,948
btb_top,exceptions,16
btb_top,hold_slack_ns,0.008401
btb_top,max_delays_ns,0.847
btb_top,period_ns,0.847
btb_top,power_mw,179.828
btb_top,setup_slack_ns,0.045613
btb_top,synth_cells,8809
btb_top,timed_endpoints,14563
btb_top,wire_length_um,445106
btb_top-eco,bench_cycles,10717
btb_top-eco,bench_lookup_rate,1
btb_top-eco,cell_area_um2,3017.81
btb_top-eco,core_area_um2,130738
btb_top-eco,die_area_um2,130738
btb_top-eco,excepted_endpoints,948
btb_top-eco,exceptions,16
btb_top-eco,hold_slack_ns,0.008458
btb_top-eco,max_delays_ns,0.847
btb_top-eco,period_ns,0.847
btb_top-eco,power_mw,180.027
btb_top-eco,setup_slack_ns,0.01849
btb_top-eco,synth_cells,21565
btb_top-eco,timed_endpoints,14563
btb_top-eco,wire_length_um,477580
