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
btb_top,cell_area_um2,3075.81
btb_top,core_area_um2,130738
btb_top,die_area_um2,130738
btb_top,excepted_endpoints,948
btb_top,exceptions,16
btb_top,hold_slack_ns,0.00833
btb_top,max_delays_ns,0.847
btb_top,period_ns,0.847
btb_top,power_mw,180.574
btb_top,setup_slack_ns,0.025994
btb_top,synth_cells,8900
btb_top,timed_endpoints,14679
btb_top,wire_length_um,454166
btb_top-eco,bench_cycles,10717
btb_top-eco,bench_lookup_rate,1
btb_top-eco,cell_area_um2,3112.71
btb_top-eco,core_area_um2,130738
btb_top-eco,die_area_um2,130738
btb_top-eco,excepted_endpoints,948
btb_top-eco,exceptions,16
btb_top-eco,hold_slack_ns,0.008326
btb_top-eco,max_delays_ns,0.847
btb_top-eco,period_ns,0.847
btb_top-eco,power_mw,180.716
btb_top-eco,setup_slack_ns,0.005214
btb_top-eco,synth_cells,22593
btb_top-eco,timed_endpoints,14679
btb_top-eco,wire_length_um,483959
btb_top-eco-ind-off,bench_cycles,10717
btb_top-eco-ind-off,bench_lookup_rate,1
btb_top-eco-ind-off,cell_area_um2,3112.71
btb_top-eco-ind-off,core_area_um2,130738
btb_top-eco-ind-off,die_area_um2,130738
btb_top-eco-ind-off,excepted_endpoints,952
btb_top-eco-ind-off,exceptions,16
btb_top-eco-ind-off,hold_slack_ns,0.008327
btb_top-eco-ind-off,max_delays_ns,0.847
btb_top-eco-ind-off,period_ns,0.847
btb_top-eco-ind-off,power_mw,180.709
btb_top-eco-ind-off,setup_slack_ns,0.005225
btb_top-eco-ind-off,synth_cells,8935
btb_top-eco-ind-off,timed_endpoints,14681
btb_top-eco-ind-off,wire_length_um,484552
btb_top-ind-off,bench_cycles,10717
btb_top-ind-off,bench_lookup_rate,1
btb_top-ind-off,cell_area_um2,3075.81
btb_top-ind-off,core_area_um2,130738
btb_top-ind-off,die_area_um2,130738
btb_top-ind-off,excepted_endpoints,952
btb_top-ind-off,exceptions,16
btb_top-ind-off,hold_slack_ns,0.00833
btb_top-ind-off,max_delays_ns,0.847
btb_top-ind-off,period_ns,0.847
btb_top-ind-off,power_mw,180.568
btb_top-ind-off,setup_slack_ns,0.025997
btb_top-ind-off,synth_cells,8935
btb_top-ind-off,timed_endpoints,14681
btb_top-ind-off,wire_length_um,454759
btb_top_1g25,bench_cycles,10633
btb_top_1g25,bench_lookup_rate,1
btb_top_1g25,cell_area_um2,3134.7
btb_top_1g25,core_area_um2,130738
btb_top_1g25,die_area_um2,130738
btb_top_1g25,excepted_endpoints,988
btb_top_1g25,exceptions,17
btb_top_1g25,hold_slack_ns,0.007643
btb_top_1g25,max_delays_ns,0.8
btb_top_1g25,period_ns,0.8
btb_top_1g25,power_mw,194.411
btb_top_1g25,setup_slack_ns,0.021005
btb_top_1g25,synth_cells,8950
btb_top_1g25,timed_endpoints,14647
btb_top_1g25,wire_length_um,451847
btb_top_compact,bench_cycles,10717
btb_top_compact,bench_lookup_rate,1
btb_top_compact,cell_area_um2,2905.94
btb_top_compact,core_area_um2,128923
btb_top_compact,die_area_um2,128923
btb_top_compact,excepted_endpoints,988
btb_top_compact,exceptions,17
btb_top_compact,hold_slack_ns,0.009939
btb_top_compact,max_delays_ns,0.847
btb_top_compact,period_ns,0.847
btb_top_compact,power_mw,179.133
btb_top_compact,setup_slack_ns,0.050002
btb_top_compact,synth_cells,8902
btb_top_compact,timed_endpoints,14655
btb_top_compact,wire_length_um,371743
