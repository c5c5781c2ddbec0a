name,figure,value
frame_extrapolator,bench_cycles_per_tile,143.6
frame_extrapolator,bench_idle_end_ns,4970.5
frame_extrapolator,bench_idle_start_ns,1203.3
frame_extrapolator,bench_quarter_cycles_per_tile,480
frame_extrapolator,bench_steady_end_ns,3448
frame_extrapolator,bench_steady_start_ns,1689
frame_extrapolator,cell_area_um2,16031.1
frame_extrapolator,core_area_um2,131696
frame_extrapolator,die_area_um2,135335
frame_extrapolator,excepted_endpoints,2516
frame_extrapolator,exceptions,8
frame_extrapolator,hold_slack_ns,0.005214
frame_extrapolator,max_delays_ns,10.9412
frame_extrapolator,period_ns,0.941176
frame_extrapolator,power_mw,235.283
frame_extrapolator,setup_slack_ns,0.005158
frame_extrapolator,synth_cells,75904
frame_extrapolator,timed_endpoints,111262
frame_extrapolator,wire_length_um,2.2442e+06
lane_tile,bench_cycles_per_tile,143.6
lane_tile,bench_steady_end_ns,3448
lane_tile,bench_steady_start_ns,1689
lane_tile,cell_area_um2,4150.87
lane_tile,core_area_um2,5855.33
lane_tile,die_area_um2,6210.85
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.003994
lane_tile,period_ns,0.941176
lane_tile,power_mw,5.86883
lane_tile,setup_slack_ns,0.003195
lane_tile,synth_cells,28091
lane_tile,timed_endpoints,11650
lane_tile,wire_length_um,120210
