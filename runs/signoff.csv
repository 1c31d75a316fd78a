name,figure,value
btb_bank,bench_cycles,10717
btb_bank,bench_lookup_rate,1
btb_bank,cell_area_um2,9313.15
btb_bank,core_area_um2,23134.4
btb_bank,die_area_um2,23134.4
btb_bank,excepted_endpoints,0
btb_bank,exceptions,2
btb_bank,hold_slack_ns,0.008235
btb_bank,period_ns,0.847
btb_bank,power_mw,39.567
btb_bank,setup_slack_ns,0.033917
btb_bank,synth_cells,39769
btb_bank,timed_endpoints,52478
btb_bank,wire_length_um,501853
btb_bank_1g25,bench_cycles,10633
btb_bank_1g25,bench_lookup_rate,1
btb_bank_1g25,cell_area_um2,9341.95
btb_bank_1g25,core_area_um2,23134.4
btb_bank_1g25,die_area_um2,23134.4
btb_bank_1g25,excepted_endpoints,0
btb_bank_1g25,exceptions,2
btb_bank_1g25,hold_slack_ns,0.009507
btb_bank_1g25,period_ns,0.8
btb_bank_1g25,power_mw,42.6368
btb_bank_1g25,setup_slack_ns,0.031774
btb_bank_1g25,synth_cells,39458
btb_bank_1g25,timed_endpoints,52478
btb_bank_1g25,wire_length_um,503685
btb_top,bench_cycles,10717
btb_top,bench_lookup_rate,1
btb_top,cell_area_um2,3021.69
btb_top,core_area_um2,130738
btb_top,die_area_um2,130738
btb_top,excepted_endpoints,948
btb_top,exceptions,16
btb_top,hold_slack_ns,0.00923
btb_top,max_delays_ns,0.847
btb_top,period_ns,0.847
btb_top,power_mw,180.421
btb_top,setup_slack_ns,0.018451
btb_top,synth_cells,8809
btb_top,timed_endpoints,14647
btb_top,wire_length_um,445123
btb_top-eco,bench_cycles,10717
btb_top-eco,bench_lookup_rate,1
btb_top-eco,cell_area_um2,3082.36
btb_top-eco,core_area_um2,130738
btb_top-eco,die_area_um2,130738
btb_top-eco,excepted_endpoints,948
btb_top-eco,exceptions,16
btb_top-eco,hold_slack_ns,0.009309
btb_top-eco,max_delays_ns,0.847
btb_top-eco,period_ns,0.847
btb_top-eco,power_mw,180.593
btb_top-eco,setup_slack_ns,0.031877
btb_top-eco,synth_cells,22169
btb_top-eco,timed_endpoints,14647
btb_top-eco,wire_length_um,474971
btb_top-eco-ind-off,bench_cycles,10717
btb_top-eco-ind-off,bench_lookup_rate,1
btb_top-eco-ind-off,cell_area_um2,3082.36
btb_top-eco-ind-off,core_area_um2,130738
btb_top-eco-ind-off,die_area_um2,130738
btb_top-eco-ind-off,excepted_endpoints,952
btb_top-eco-ind-off,exceptions,16
btb_top-eco-ind-off,hold_slack_ns,0.009309
btb_top-eco-ind-off,max_delays_ns,0.847
btb_top-eco-ind-off,period_ns,0.847
btb_top-eco-ind-off,power_mw,180.587
btb_top-eco-ind-off,setup_slack_ns,0.023897
btb_top-eco-ind-off,synth_cells,8823
btb_top-eco-ind-off,timed_endpoints,14649
btb_top-eco-ind-off,wire_length_um,475421
btb_top-ind-off,bench_cycles,10717
btb_top-ind-off,bench_lookup_rate,1
btb_top-ind-off,cell_area_um2,3021.69
btb_top-ind-off,core_area_um2,130738
btb_top-ind-off,die_area_um2,130738
btb_top-ind-off,excepted_endpoints,952
btb_top-ind-off,exceptions,16
btb_top-ind-off,hold_slack_ns,0.00923
btb_top-ind-off,max_delays_ns,0.847
btb_top-ind-off,period_ns,0.847
btb_top-ind-off,power_mw,180.415
btb_top-ind-off,setup_slack_ns,0.008293
btb_top-ind-off,synth_cells,8823
btb_top-ind-off,timed_endpoints,14649
btb_top-ind-off,wire_length_um,445573
btb_top_1g25,bench_cycles,10633
btb_top_1g25,bench_lookup_rate,1
btb_top_1g25,cell_area_um2,3018.95
btb_top_1g25,core_area_um2,130738
btb_top_1g25,die_area_um2,130738
btb_top_1g25,excepted_endpoints,988
btb_top_1g25,exceptions,17
btb_top_1g25,hold_slack_ns,0.008046
btb_top_1g25,max_delays_ns,0.8
btb_top_1g25,period_ns,0.8
btb_top_1g25,power_mw,193.882
btb_top_1g25,setup_slack_ns,0.031083
btb_top_1g25,synth_cells,8846
btb_top_1g25,timed_endpoints,14615
btb_top_1g25,wire_length_um,438228
btb_top_compact,bench_cycles,10717
btb_top_compact,bench_lookup_rate,1
btb_top_compact,cell_area_um2,2729.3
btb_top_compact,core_area_um2,128923
btb_top_compact,die_area_um2,128923
btb_top_compact,excepted_endpoints,988
btb_top_compact,exceptions,17
btb_top_compact,hold_slack_ns,0.01048
btb_top_compact,max_delays_ns,0.847
btb_top_compact,period_ns,0.847
btb_top_compact,power_mw,179.226
btb_top_compact,setup_slack_ns,0.042506
btb_top_compact,synth_cells,8826
btb_top_compact,timed_endpoints,14623
btb_top_compact,wire_length_um,369125
