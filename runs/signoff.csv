name,figure,value
btb_bank,bench_cycles,10717
btb_bank,bench_lookup_rate,1
btb_bank,cell_area_um2,9430.43
btb_bank,core_area_um2,23134.4
btb_bank,die_area_um2,23134.4
btb_bank,excepted_endpoints,0
btb_bank,exceptions,2
btb_bank,hold_slack_ns,0.009544
btb_bank,period_ns,0.847
btb_bank,power_mw,39.5984
btb_bank,setup_slack_ns,0.036379
btb_bank,synth_cells,39769
btb_bank,timed_endpoints,52418
btb_bank,wire_length_um,512276
