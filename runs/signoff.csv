name,figure,value
tamarisk_hop,bench_ccw_lines_per_cycle,0.5
tamarisk_hop,bench_cw_lines_per_cycle,0.5
tamarisk_hop,bench_lookups_per_cycle,2
tamarisk_hop,cell_area_um2,8697.44
tamarisk_hop,core_area_um2,16489.6
tamarisk_hop,die_area_um2,17725.4
tamarisk_hop,excepted_endpoints,1051
tamarisk_hop,exceptions,12
tamarisk_hop,hold_slack_ns,0.000825
tamarisk_hop,max_delays_ns,1.25
tamarisk_hop,period_ns,1.25
tamarisk_hop,power_mw,101.84
tamarisk_hop,setup_slack_ns,0.015258
tamarisk_hop,synth_cells,44578
tamarisk_hop,timed_endpoints,49863
tamarisk_hop,wire_length_um,642940
tamarisk_hop_b0,bench_ccw_lines_per_cycle,0.5
tamarisk_hop_b0,bench_cw_lines_per_cycle,0.5
tamarisk_hop_b0,bench_lookups_per_cycle,2
tamarisk_hop_b0,cell_area_um2,8736.77
tamarisk_hop_b0,core_area_um2,16489.6
tamarisk_hop_b0,die_area_um2,17725.4
tamarisk_hop_b0,excepted_endpoints,1078
tamarisk_hop_b0,exceptions,12
tamarisk_hop_b0,hold_slack_ns,0.00151
tamarisk_hop_b0,max_delays_ns,1.25
tamarisk_hop_b0,period_ns,1.25
tamarisk_hop_b0,power_mw,101.848
tamarisk_hop_b0,setup_slack_ns,0.005759
tamarisk_hop_b0,synth_cells,44658
tamarisk_hop_b0,timed_endpoints,49907
tamarisk_hop_b0,wire_length_um,654728
