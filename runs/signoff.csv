name,figure,value
fex_group,bench_hit_records_per_kcycle,347
fex_group,cell_area_um2,494368
fex_group,core_area_um2,1.01399e+06
fex_group,die_area_um2,1.06255e+06
fex_group,excepted_endpoints,12938
fex_group,exceptions,5
fex_group,hold_slack_ns,0.058812
fex_group,max_delays_ns,40
fex_group,period_ns,6.25
fex_group,power_mw,52.3301
fex_group,setup_slack_ns,0.372008
fex_group,synth_cells,27577
fex_group,timed_endpoints,36195
fex_group,wire_length_um,1.70279e+06
noatak_fex,bench_hit_records_per_kcycle,347
noatak_fex,cell_area_um2,652141
noatak_fex,core_area_um2,6.54135e+06
noatak_fex,die_area_um2,6.55832e+06
noatak_fex,excepted_endpoints,6346
noatak_fex,exceptions,17
noatak_fex,hold_slack_ns,0.111985
noatak_fex,max_delays_ns,138.75
noatak_fex,period_ns,6.25
noatak_fex,power_mw,245.142
noatak_fex,setup_slack_ns,0.16489
noatak_fex,synth_cells,22346
noatak_fex,timed_endpoints,54632
noatak_fex,wire_length_um,4.73158e+06
