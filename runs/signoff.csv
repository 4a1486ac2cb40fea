name,figure,value
tamarisk_hop,bench_ccw_lines_per_cycle,0.5
tamarisk_hop,bench_cw_lines_per_cycle,0.5
tamarisk_hop,bench_lookups_per_cycle,2
tamarisk_hop,cell_area_um2,9104.09
tamarisk_hop,core_area_um2,16489.6
tamarisk_hop,die_area_um2,17725.4
tamarisk_hop,excepted_endpoints,702
tamarisk_hop,exceptions,11
tamarisk_hop,hold_slack_ns,-0.235494
tamarisk_hop,max_delays_ns,1.25
tamarisk_hop,period_ns,1.25
tamarisk_hop,power_mw,100.699
tamarisk_hop,setup_slack_ns,-0.125859
tamarisk_hop,synth_cells,42271
tamarisk_hop,timed_endpoints,47337
tamarisk_hop,wire_length_um,623098
