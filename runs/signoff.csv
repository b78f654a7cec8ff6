name,figure,value
jet_finder,bench_grids_per_cycle,1
jet_finder,bench_latency_cycles,17
jet_finder,bench_mbist_cycles,5127
jet_finder,cell_area_um2,199043
jet_finder,core_area_um2,359535
jet_finder,die_area_um2,368513
jet_finder,excepted_endpoints,2
jet_finder,exceptions,3
jet_finder,hold_slack_ns,0.06064
jet_finder,period_ns,12.475
jet_finder,power_mw,17.9342
jet_finder,setup_slack_ns,0.408068
jet_finder,synth_cells,23774
jet_finder,timed_endpoints,11386
jet_finder,wire_length_um,958502
jet_trigger,bench_grids_per_cycle,1
jet_trigger,bench_latency_cycles,17
jet_trigger,bench_mbist_cycles,5127
jet_trigger,cell_area_um2,469727
jet_trigger,core_area_um2,5.74961e+06
jet_trigger,die_area_um2,5.8e+06
jet_trigger,excepted_endpoints,2998
jet_trigger,exceptions,13
jet_trigger,hold_slack_ns,0.017484
jet_trigger,max_delays_ns,6
jet_trigger,period_ns,12.475
jet_trigger,power_mw,183.59
jet_trigger,setup_slack_ns,-1.75317
jet_trigger,synth_cells,22978
jet_trigger,timed_endpoints,42480
jet_trigger,wire_length_um,4.64901e+06
