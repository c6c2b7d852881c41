name,figure,value
spce,bench_cycles_per_job,32.08
spce,bench_traffic_end_ns,15195.6
spce,bench_traffic_start_ns,4026.6
spce,cell_area_um2,18137.1
spce,core_area_um2,49541
spce,die_area_um2,51510.3
spce,excepted_endpoints,292
spce,exceptions,14
spce,hold_slack_ns,0.006382
spce,max_delays_ns,0.68
spce,period_ns,0.68
spce,power_mw,217.621
spce,setup_slack_ns,0.008506
spce,synth_cells,111372
spce,timed_endpoints,95256
spce,wire_length_um,844291
spce_eco,bench_cycles_per_job,32.08
spce_eco,bench_traffic_end_ns,15336.4
spce_eco,bench_traffic_start_ns,4167.4
spce_eco,cell_area_um2,18171.4
spce_eco,core_area_um2,49541
spce_eco,die_area_um2,51510.3
spce_eco,excepted_endpoints,300
spce_eco,exceptions,16
spce_eco,hold_slack_ns,0.006382
spce_eco,max_delays_ns,0.68
spce_eco,multicycles,5
spce_eco,period_ns,0.68
spce_eco,power_mw,217.264
spce_eco,setup_slack_ns,0.008504
spce_eco,synth_cells,111558
spce_eco,timed_endpoints,95444
spce_eco,wire_length_um,853382
