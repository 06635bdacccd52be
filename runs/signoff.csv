name,figure,value
mythen_gdc,bench_fit_cycles,78001
mythen_gdc,bench_fit_end_ns,70908.8
mythen_gdc,bench_fit_start_ns,4.999
mythen_gdc,bench_idle_end_ns,3658.27
mythen_gdc,bench_idle_start_ns,22.27
mythen_gdc,bench_lane_rate,0.8768
mythen_gdc,bench_mirror_lane_rate,0.8883
mythen_gdc,bench_mirror_samples_per_cycle,1.7765
mythen_gdc,bench_samples_per_cycle,1.7536
mythen_gdc,bench_warp_end_ns,91167.7
mythen_gdc,bench_warp_start_ns,74183
mythen_gdc,cell_area_um2,12467.6
mythen_gdc,core_area_um2,45378.8
mythen_gdc,die_area_um2,47291.7
mythen_gdc,excepted_endpoints,719
mythen_gdc,exceptions,10
mythen_gdc,hold_slack_ns,0.006046
mythen_gdc,max_delays_ns,0.909
mythen_gdc,period_ns,0.909
mythen_gdc,power_mw,82.2396
mythen_gdc,setup_slack_ns,0.036091
mythen_gdc,synth_cells,72194
mythen_gdc,timed_endpoints,56530
mythen_gdc,wire_length_um,529464
mythen_gdc-eco,bench_fit_cycles,78001
mythen_gdc-eco,bench_fit_end_ns,70908.8
mythen_gdc-eco,bench_fit_start_ns,4.999
mythen_gdc-eco,bench_idle_end_ns,3658.27
mythen_gdc-eco,bench_idle_start_ns,22.27
mythen_gdc-eco,bench_lane_rate,0.8768
mythen_gdc-eco,bench_mirror_lane_rate,0.8883
mythen_gdc-eco,bench_mirror_samples_per_cycle,1.7765
mythen_gdc-eco,bench_samples_per_cycle,1.7536
mythen_gdc-eco,bench_warp_end_ns,91167.7
mythen_gdc-eco,bench_warp_start_ns,74183
mythen_gdc-eco,cell_area_um2,12468.2
mythen_gdc-eco,core_area_um2,45378.8
mythen_gdc-eco,die_area_um2,47291.7
mythen_gdc-eco,excepted_endpoints,719
mythen_gdc-eco,exceptions,10
mythen_gdc-eco,hold_slack_ns,0.006046
mythen_gdc-eco,max_delays_ns,0.909
mythen_gdc-eco,period_ns,0.909
mythen_gdc-eco,power_mw,77.102
mythen_gdc-eco,setup_slack_ns,0.036091
mythen_gdc-eco,synth_cells,71544
mythen_gdc-eco,timed_endpoints,56388
mythen_gdc-eco,wire_length_um,529503
mythen_gdc-ports,bench_fit_cycles,78001
mythen_gdc-ports,bench_fit_end_ns,70908.8
mythen_gdc-ports,bench_fit_start_ns,4.999
mythen_gdc-ports,bench_idle_end_ns,3658.27
mythen_gdc-ports,bench_idle_start_ns,22.27
mythen_gdc-ports,bench_lane_rate,0.8768
mythen_gdc-ports,bench_mirror_lane_rate,0.8883
mythen_gdc-ports,bench_mirror_samples_per_cycle,1.7765
mythen_gdc-ports,bench_samples_per_cycle,1.7536
mythen_gdc-ports,bench_warp_end_ns,91167.7
mythen_gdc-ports,bench_warp_start_ns,74183
mythen_gdc-ports,cell_area_um2,12470.4
mythen_gdc-ports,core_area_um2,45378.8
mythen_gdc-ports,die_area_um2,47291.7
mythen_gdc-ports,excepted_endpoints,719
mythen_gdc-ports,exceptions,10
mythen_gdc-ports,hold_slack_ns,0.006046
mythen_gdc-ports,max_delays_ns,0.909
mythen_gdc-ports,period_ns,0.909
mythen_gdc-ports,power_mw,66.6539
mythen_gdc-ports,setup_slack_ns,0.036091
mythen_gdc-ports,synth_cells,71221
mythen_gdc-ports,timed_endpoints,56112
mythen_gdc-ports,wire_length_um,529592
mythen_gdc-spares,bench_fit_cycles,78001
mythen_gdc-spares,bench_fit_end_ns,70908.8
mythen_gdc-spares,bench_fit_start_ns,4.999
mythen_gdc-spares,bench_idle_end_ns,3658.27
mythen_gdc-spares,bench_idle_start_ns,22.27
mythen_gdc-spares,bench_lane_rate,0.8768
mythen_gdc-spares,bench_mirror_lane_rate,0.8883
mythen_gdc-spares,bench_mirror_samples_per_cycle,1.7765
mythen_gdc-spares,bench_samples_per_cycle,1.7536
mythen_gdc-spares,bench_warp_end_ns,91167.7
mythen_gdc-spares,bench_warp_start_ns,74183
mythen_gdc-spares,cell_area_um2,12538.9
mythen_gdc-spares,core_area_um2,45378.8
mythen_gdc-spares,die_area_um2,47291.7
mythen_gdc-spares,excepted_endpoints,719
mythen_gdc-spares,exceptions,10
mythen_gdc-spares,hold_slack_ns,0.007375
mythen_gdc-spares,max_delays_ns,0.909
mythen_gdc-spares,period_ns,0.909
mythen_gdc-spares,power_mw,66.6307
mythen_gdc-spares,setup_slack_ns,0.035475
mythen_gdc-spares,synth_cells,71935
mythen_gdc-spares,timed_endpoints,56814
mythen_gdc-spares,wire_length_um,546022
