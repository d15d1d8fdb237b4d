name,figure,value
fex_group,bench_hit_records_per_kcycle,347
fex_group,cell_area_um2,487774
fex_group,core_area_um2,1.044e+06
fex_group,die_area_um2,1.08988e+06
fex_group,excepted_endpoints,12942
fex_group,exceptions,6
fex_group,hold_slack_ns,0.082034
fex_group,max_delays_ns,46.25
fex_group,period_ns,6.25
fex_group,power_mw,20.4269
fex_group,setup_slack_ns,0.161308
fex_group,synth_cells,27321
fex_group,timed_endpoints,36137
fex_group,wire_length_um,1.79849e+06
noatak_fex,bench_hit_records_per_kcycle,347
noatak_fex,cell_area_um2,597359
noatak_fex,core_area_um2,6.66633e+06
noatak_fex,die_area_um2,6.67099e+06
noatak_fex,excepted_endpoints,6352
noatak_fex,exceptions,17
noatak_fex,hold_slack_ns,0.093637
noatak_fex,max_delays_ns,138.75
noatak_fex,period_ns,6.25
noatak_fex,power_mw,124.442
noatak_fex,setup_slack_ns,0.104659
noatak_fex,synth_cells,22251
noatak_fex,timed_endpoints,54492
noatak_fex,wire_length_um,4.734e+06
