name,figure,value
hoopoe_mre,bench_frame_cycles,573
hoopoe_mre,bench_latency_cycles,10
hoopoe_mre,bench_storm_from_ns,12130
hoopoe_mre,bench_storm_to_ns,35046
hoopoe_mre,cell_area_um2,2279.95
hoopoe_mre,core_area_um2,106235
hoopoe_mre,die_area_um2,107864
hoopoe_mre,excepted_endpoints,356
hoopoe_mre,exceptions,18
hoopoe_mre,hold_slack_ns,0.007619
hoopoe_mre,max_delays_ns,16
hoopoe_mre,period_ns,1
hoopoe_mre,power_mw,117.46
hoopoe_mre,setup_slack_ns,0.112839
hoopoe_mre,synth_cells,8697
hoopoe_mre,timed_endpoints,22406
hoopoe_mre,wire_length_um,305939
hoopoe_mre_1100,bench_frame_cycles,573
hoopoe_mre_1100,bench_latency_cycles,10
hoopoe_mre_1100,bench_storm_from_ns,11058
hoopoe_mre_1100,bench_storm_to_ns,31889
hoopoe_mre_1100,cell_area_um2,2281.2
hoopoe_mre_1100,core_area_um2,106235
hoopoe_mre_1100,die_area_um2,107864
hoopoe_mre_1100,excepted_endpoints,356
hoopoe_mre_1100,exceptions,18
hoopoe_mre_1100,hold_slack_ns,0.007241
hoopoe_mre_1100,max_delays_ns,15.909
hoopoe_mre_1100,period_ns,0.909
hoopoe_mre_1100,power_mw,128.57
hoopoe_mre_1100,setup_slack_ns,0.072073
hoopoe_mre_1100,synth_cells,8835
hoopoe_mre_1100,timed_endpoints,22406
hoopoe_mre_1100,wire_length_um,296133
mre_egress,bench_frame_cycles,573
mre_egress,bench_latency_cycles,10
mre_egress,bench_storm_from_ns,12130
mre_egress,bench_storm_to_ns,35046
mre_egress,cell_area_um2,4387.33
mre_egress,core_area_um2,17804.4
mre_egress,die_area_um2,18093.8
mre_egress,excepted_endpoints,0
mre_egress,exceptions,2
mre_egress,hold_slack_ns,0.005422
mre_egress,period_ns,1
mre_egress,power_mw,25.4735
mre_egress,setup_slack_ns,0.061498
mre_egress,synth_cells,26749
mre_egress,timed_endpoints,22062
mre_egress,wire_length_um,308992
mre_egress_1100,bench_frame_cycles,573
mre_egress_1100,bench_latency_cycles,10
mre_egress_1100,bench_storm_from_ns,11058
mre_egress_1100,bench_storm_to_ns,31889
mre_egress_1100,cell_area_um2,4371.93
mre_egress_1100,core_area_um2,17804.4
mre_egress_1100,die_area_um2,18093.8
mre_egress_1100,excepted_endpoints,0
mre_egress_1100,exceptions,2
mre_egress_1100,hold_slack_ns,0.001634
mre_egress_1100,period_ns,0.909
mre_egress_1100,power_mw,27.8699
mre_egress_1100,setup_slack_ns,0.065414
mre_egress_1100,synth_cells,26542
mre_egress_1100,timed_endpoints,22064
mre_egress_1100,wire_length_um,307456
