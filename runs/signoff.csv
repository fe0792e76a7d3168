name,figure,value
crake_dth,bench_frame_clocks,76825
crake_dth,bench_pixels_per_clock,8
crake_dth,cell_area_um2,531004
crake_dth,core_area_um2,3.11171e+06
crake_dth,die_area_um2,3.18822e+06
crake_dth,excepted_endpoints,28
crake_dth,exceptions,10
crake_dth,hold_slack_ns,0.081628
crake_dth,max_delays_ns,15.992
crake_dth,period_ns,8.474
crake_dth,power_mw,114.214
crake_dth,setup_slack_ns,0.010076
crake_dth,synth_cells,25951
crake_dth,timed_endpoints,15043
crake_dth,wire_length_um,2.56972e+06
crake_dth_eco1,bench_frame_clocks,76825
crake_dth_eco1,bench_pixels_per_clock,8
crake_dth_eco1,cell_area_um2,532517
crake_dth_eco1,core_area_um2,3.11171e+06
crake_dth_eco1,die_area_um2,3.18822e+06
crake_dth_eco1,eco_area_um2,1513.33
crake_dth_eco1,eco_power_mw,0.0478961
crake_dth_eco1,excepted_endpoints,28
crake_dth_eco1,exceptions,10
crake_dth_eco1,hold_slack_ns,0.081035
crake_dth_eco1,max_delays_ns,15.992
crake_dth_eco1,period_ns,8.474
crake_dth_eco1,power_mw,114.258
crake_dth_eco1,setup_slack_ns,0.010013
crake_dth_eco1,synth_cells,26235
crake_dth_eco1,timed_endpoints,15051
crake_dth_eco1,wire_length_um,2.58394e+06
