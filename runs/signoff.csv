name,figure,value
lane_tile,bench_cycles_per_tile,145
lane_tile,bench_steady_end_ns,3593
lane_tile,bench_steady_start_ns,1817
lane_tile,cell_area_um2,3955.66
lane_tile,core_area_um2,5855.33
lane_tile,die_area_um2,6210.85
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.005129
lane_tile,period_ns,0.941176
lane_tile,power_mw,5.34952
lane_tile,setup_slack_ns,0.002015
lane_tile,synth_cells,27255
lane_tile,timed_endpoints,10912
lane_tile,wire_length_um,111008
