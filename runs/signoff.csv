name,figure,value
road_match,bench_eoe_to_road_cycles,13
road_match,bench_event_gap_cycles,4
road_match,bench_stall_cycles,0
road_match,cell_area_um2,196365
road_match,core_area_um2,331835
road_match,die_area_um2,345420
road_match,excepted_endpoints,0
road_match,exceptions,2
road_match,hold_slack_ns,0.051027
road_match,period_ns,12
road_match,power_mw,8.90241
road_match,setup_slack_ns,-0.633403
road_match,synth_cells,14715
road_match,timed_endpoints,17648
road_match,wire_length_um,1.26234e+06
