name,figure,value
sova,bench_pass_cycles,39005
sova,cell_area_um2,11249.3
sova,core_area_um2,65059.3
sova,die_area_um2,65645.1
sova,excepted_endpoints,0
sova,exceptions,1
sova,hold_slack_ns,0.000713
sova,period_ns,1.176
sova,power_mw,64.4173
sova,setup_slack_ns,0.008722
sova,synth_cells,89893
sova,timed_endpoints,50537
sova,wire_length_um,531328
sova_950,bench_pass_cycles,39005
sova_950,cell_area_um2,11853.7
sova_950,core_area_um2,65059.3
sova_950,die_area_um2,65645.1
sova_950,excepted_endpoints,0
sova_950,exceptions,1
sova_950,hold_slack_ns,0.002911
sova_950,period_ns,1.0526
sova_950,power_mw,74.9993
sova_950,setup_slack_ns,0.015068
sova_950,synth_cells,94368
sova_950,timed_endpoints,50547
sova_950,wire_length_um,554523
sova_eco,bench_pass_cycles,39005
sova_eco,cell_area_um2,11263.3
sova_eco,core_area_um2,65059.3
sova_eco,die_area_um2,65645.1
sova_eco,excepted_endpoints,0
sova_eco,exceptions,1
sova_eco,hold_slack_ns,0.003275
sova_eco,period_ns,1.176
sova_eco,power_mw,65.453
sova_eco,setup_slack_ns,0.008219
sova_eco,synth_cells,89747
sova_eco,timed_endpoints,50547
sova_eco,wire_length_um,532711
