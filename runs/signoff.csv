name,figure,value
falzarego_am,bench_bist_cycles,10257
falzarego_am,bench_eoe_to_road_cycles,13
falzarego_am,bench_event_gap_cycles,4
falzarego_am,bench_stall_cycles,0
falzarego_am,cell_area_um2,264361
falzarego_am,core_area_um2,5.11432e+06
falzarego_am,die_area_um2,5.21172e+06
falzarego_am,excepted_endpoints,546
falzarego_am,exceptions,21
falzarego_am,hold_slack_ns,0.052572
falzarego_am,max_delays_ns,12
falzarego_am,period_ns,12
falzarego_am,power_mw,161.178
falzarego_am,setup_slack_ns,-0.168177
falzarego_am,synth_cells,14897
falzarego_am,timed_endpoints,20766
falzarego_am,wire_length_um,2.92747e+06
road_match,bench_eoe_to_road_cycles,13
road_match,bench_event_gap_cycles,4
road_match,bench_stall_cycles,0
road_match,cell_area_um2,190171
road_match,core_area_um2,331835
road_match,die_area_um2,345420
road_match,excepted_endpoints,0
road_match,exceptions,2
road_match,hold_slack_ns,0.086516
road_match,period_ns,12
road_match,power_mw,9.23593
road_match,setup_slack_ns,0.177524
road_match,synth_cells,13172
road_match,timed_endpoints,17710
road_match,wire_length_um,949854
