name,figure,value
oga_frontend,bench_cycles_per_detection,1.975
oga_frontend,bench_idle_end_ns,16095.8
oga_frontend,bench_idle_start_ns,11573.5
oga_frontend,bench_workload_end_ns,11562.5
oga_frontend,bench_workload_start_ns,7040.2
oga_frontend,cell_area_um2,7780.27
oga_frontend,core_area_um2,11453.1
oga_frontend,die_area_um2,11929.8
oga_frontend,excepted_endpoints,0
oga_frontend,exceptions,3
oga_frontend,hold_slack_ns,0.006048
oga_frontend,period_ns,0.909
oga_frontend,power_mw,1.02217
oga_frontend,setup_slack_ns,0.013277
oga_frontend,synth_cells,46724
oga_frontend,timed_endpoints,67533
oga_frontend,wire_length_um,227973
oga_frontend_eco,bench_cycles_per_detection,1.975
oga_frontend_eco,bench_idle_end_ns,16065.8
oga_frontend_eco,bench_idle_start_ns,11543.5
oga_frontend_eco,bench_workload_end_ns,11532.5
oga_frontend_eco,bench_workload_start_ns,7010.2
oga_frontend_eco,cell_area_um2,7712.21
oga_frontend_eco,core_area_um2,11453.1
oga_frontend_eco,die_area_um2,11929.8
oga_frontend_eco,excepted_endpoints,0
oga_frontend_eco,exceptions,3
oga_frontend_eco,hold_slack_ns,0.005728
oga_frontend_eco,period_ns,0.909
oga_frontend_eco,power_mw,1.02875
oga_frontend_eco,setup_slack_ns,0.020747
oga_frontend_eco,synth_cells,46724
oga_frontend_eco,timed_endpoints,67533
oga_frontend_eco,wire_length_um,226806
oga_tile,bench_cycles_per_detection,1.975
oga_tile,bench_idle_end_ns,16095.8
oga_tile,bench_idle_start_ns,11573.5
oga_tile,bench_workload_end_ns,11562.5
oga_tile,bench_workload_start_ns,7040.2
oga_tile,cell_area_um2,3824.07
oga_tile,core_area_um2,10720.7
oga_tile,die_area_um2,11175.6
oga_tile,excepted_endpoints,0
oga_tile,exceptions,3
oga_tile,hold_slack_ns,0.005625
oga_tile,period_ns,0.909
oga_tile,power_mw,20.9249
oga_tile,setup_slack_ns,0.018287
oga_tile,synth_cells,26536
oga_tile,timed_endpoints,22215
oga_tile,wire_length_um,205327
oga_top,bench_cycles_per_detection,1.975
oga_top,bench_idle_end_ns,16111.2
oga_top,bench_idle_start_ns,11588.5
oga_top,bench_workload_end_ns,11572.7
oga_top,bench_workload_start_ns,7050
oga_top,cell_area_um2,2323.91
oga_top,core_area_um2,86444.2
oga_top,die_area_um2,87797.3
oga_top,excepted_endpoints,1462
oga_top,exceptions,19
oga_top,hold_slack_ns,0.005136
oga_top,max_delays_ns,15.909
oga_top,period_ns,10
oga_top,power_mw,91.2091
oga_top,setup_slack_ns,0.018056
oga_top,synth_cells,7224
oga_top,timed_endpoints,23239
oga_top,wire_length_um,164084
oga_top_eco,bench_cycles_per_detection,1.975
oga_top_eco,bench_idle_end_ns,16111.2
oga_top_eco,bench_idle_start_ns,11588.5
oga_top_eco,bench_workload_end_ns,11572.7
oga_top_eco,bench_workload_start_ns,7050
oga_top_eco,cell_area_um2,2287.53
oga_top_eco,core_area_um2,86444.2
oga_top_eco,die_area_um2,87797.3
oga_top_eco,excepted_endpoints,1458
oga_top_eco,exceptions,17
oga_top_eco,hold_slack_ns,0.008517
oga_top_eco,max_delays_ns,15.909
oga_top_eco,period_ns,10
oga_top_eco,power_mw,91.0404
oga_top_eco,setup_slack_ns,0.008252
oga_top_eco,synth_cells,7233
oga_top_eco,timed_endpoints,23228
oga_top_eco,wire_length_um,156012
