name,figure,value
fex_group,bench_hit_records_per_kcycle,347
fex_group,cell_area_um2,494468
fex_group,core_area_um2,1.01399e+06
fex_group,die_area_um2,1.06255e+06
fex_group,excepted_endpoints,12974
fex_group,exceptions,6
fex_group,hold_slack_ns,0.047955
fex_group,max_delays_ns,46.25
fex_group,period_ns,6.25
fex_group,power_mw,52.5189
fex_group,setup_slack_ns,0.150956
fex_group,synth_cells,27508
fex_group,timed_endpoints,36177
fex_group,wire_length_um,1.74174e+06
noatak_fex,bench_hit_records_per_kcycle,347
noatak_fex,cell_area_um2,624584
noatak_fex,core_area_um2,6.54135e+06
noatak_fex,die_area_um2,6.55832e+06
noatak_fex,excepted_endpoints,6356
noatak_fex,exceptions,17
noatak_fex,hold_slack_ns,0.100888
noatak_fex,max_delays_ns,138.75
noatak_fex,period_ns,6.25
noatak_fex,power_mw,244.407
noatak_fex,setup_slack_ns,0.083137
noatak_fex,synth_cells,22256
noatak_fex,timed_endpoints,54592
noatak_fex,wire_length_um,4.61855e+06
