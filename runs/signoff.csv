name,figure,value
acl_column,bench_flow3_mpps,1190.48
acl_column,bench_flow3_mpps_from_ns,5407.5
acl_column,bench_flow3_mpps_to_ns,5826.7
acl_column,bench_flow_mpps,1091.27
acl_column,bench_flow_mpps_from_ns,3064.7
acl_column,bench_flow_mpps_to_ns,3980.3
acl_column,bench_flow_pair_mpps,1007.24
acl_column,bench_flow_pair_mpps_from_ns,7045.5
acl_column,bench_flow_pair_mpps_to_ns,7541.9
acl_column,bench_throughput_mpps,823.72
acl_column,bench_throughput_mpps_from_ns,59906.7
acl_column,bench_throughput_mpps_to_ns,61720.3
acl_column,bench_traffic_mpps,783.69
acl_column,bench_traffic_mpps_from_ns,59621.9
acl_column,bench_traffic_mpps_to_ns,60884.5
acl_column,bench_worst_mpps,596.64
acl_column,bench_worst_mpps_from_ns,29318.1
acl_column,bench_worst_mpps_to_ns,37697.9
acl_column,cell_area_um2,9050.42
acl_column,core_area_um2,24625.3
acl_column,die_area_um2,25314.1
acl_column,excepted_endpoints,0
acl_column,exceptions,4
acl_column,hold_slack_ns,0.012701
acl_column,period_ns,0.84
acl_column,power_mw,33.1744
acl_column,setup_slack_ns,0.034634
acl_column,synth_cells,37944
acl_column,timed_endpoints,49646
acl_column,wire_length_um,470816
acl_column_b,bench_flow3_mpps,1190.48
acl_column_b,bench_flow3_mpps_from_ns,5407.5
acl_column_b,bench_flow3_mpps_to_ns,5826.7
acl_column_b,bench_flow_mpps,1091.27
acl_column_b,bench_flow_mpps_from_ns,3064.7
acl_column_b,bench_flow_mpps_to_ns,3980.3
acl_column_b,bench_flow_pair_mpps,1007.24
acl_column_b,bench_flow_pair_mpps_from_ns,7045.5
acl_column_b,bench_flow_pair_mpps_to_ns,7541.9
acl_column_b,bench_throughput_mpps,823.72
acl_column_b,bench_throughput_mpps_from_ns,59906.7
acl_column_b,bench_throughput_mpps_to_ns,61720.3
acl_column_b,bench_traffic_mpps,783.69
acl_column_b,bench_traffic_mpps_from_ns,59621.9
acl_column_b,bench_traffic_mpps_to_ns,60884.5
acl_column_b,bench_worst_mpps,596.64
acl_column_b,bench_worst_mpps_from_ns,29318.1
acl_column_b,bench_worst_mpps_to_ns,37697.9
acl_column_b,cell_area_um2,9114.13
acl_column_b,core_area_um2,24625.3
acl_column_b,die_area_um2,25314.1
acl_column_b,excepted_endpoints,0
acl_column_b,exceptions,4
acl_column_b,hold_slack_ns,0.0098
acl_column_b,period_ns,0.84
acl_column_b,power_mw,33.1801
acl_column_b,setup_slack_ns,0.021479
acl_column_b,synth_cells,45748
acl_column_b,timed_endpoints,49646
acl_column_b,wire_length_um,471639
acl_head,bench_flow3_mpps,1190.48
acl_head,bench_flow3_mpps_from_ns,5407.5
acl_head,bench_flow3_mpps_to_ns,5826.7
acl_head,bench_flow_mpps,1091.27
acl_head,bench_flow_mpps_from_ns,3064.7
acl_head,bench_flow_mpps_to_ns,3980.3
acl_head,bench_flow_pair_mpps,1007.24
acl_head,bench_flow_pair_mpps_from_ns,7045.5
acl_head,bench_flow_pair_mpps_to_ns,7541.9
acl_head,bench_throughput_mpps,823.72
acl_head,bench_throughput_mpps_from_ns,59906.7
acl_head,bench_throughput_mpps_to_ns,61720.3
acl_head,bench_traffic_mpps,783.69
acl_head,bench_traffic_mpps_from_ns,59621.9
acl_head,bench_traffic_mpps_to_ns,60884.5
acl_head,bench_worst_mpps,596.64
acl_head,bench_worst_mpps_from_ns,29318.1
acl_head,bench_worst_mpps_to_ns,37697.9
acl_head,cell_area_um2,1208.42
acl_head,core_area_um2,12827.3
acl_head,die_area_um2,13374.4
acl_head,excepted_endpoints,0
acl_head,exceptions,4
acl_head,hold_slack_ns,0.012701
acl_head,period_ns,0.84
acl_head,power_mw,59.9206
acl_head,setup_slack_ns,0.057465
acl_head,synth_cells,4417
acl_head,timed_endpoints,8044
acl_head,wire_length_um,106208
acl_head_b,bench_flow3_mpps,1190.48
acl_head_b,bench_flow3_mpps_from_ns,5407.5
acl_head_b,bench_flow3_mpps_to_ns,5826.7
acl_head_b,bench_flow_mpps,1091.27
acl_head_b,bench_flow_mpps_from_ns,3064.7
acl_head_b,bench_flow_mpps_to_ns,3980.3
acl_head_b,bench_flow_pair_mpps,1007.24
acl_head_b,bench_flow_pair_mpps_from_ns,7045.5
acl_head_b,bench_flow_pair_mpps_to_ns,7541.9
acl_head_b,bench_throughput_mpps,823.72
acl_head_b,bench_throughput_mpps_from_ns,59906.7
acl_head_b,bench_throughput_mpps_to_ns,61720.3
acl_head_b,bench_traffic_mpps,783.69
acl_head_b,bench_traffic_mpps_from_ns,59621.9
acl_head_b,bench_traffic_mpps_to_ns,60884.5
acl_head_b,bench_worst_mpps,596.64
acl_head_b,bench_worst_mpps_from_ns,29318.1
acl_head_b,bench_worst_mpps_to_ns,37697.9
acl_head_b,cell_area_um2,1211.45
acl_head_b,core_area_um2,12827.3
acl_head_b,die_area_um2,13374.4
acl_head_b,excepted_endpoints,0
acl_head_b,exceptions,4
acl_head_b,hold_slack_ns,0.013308
acl_head_b,period_ns,0.84
acl_head_b,power_mw,59.9219
acl_head_b,setup_slack_ns,0.053664
acl_head_b,synth_cells,7528
acl_head_b,timed_endpoints,8044
acl_head_b,wire_length_um,106105
ormara_acl,bench_flow3_mpps,1190.48
ormara_acl,bench_flow3_mpps_from_ns,5407.5
ormara_acl,bench_flow3_mpps_to_ns,5826.7
ormara_acl,bench_flow_mpps,1091.27
ormara_acl,bench_flow_mpps_from_ns,3064.7
ormara_acl,bench_flow_mpps_to_ns,3980.3
ormara_acl,bench_flow_pair_mpps,1007.24
ormara_acl,bench_flow_pair_mpps_from_ns,7045.5
ormara_acl,bench_flow_pair_mpps_to_ns,7541.9
ormara_acl,bench_throughput_mpps,823.72
ormara_acl,bench_throughput_mpps_from_ns,59906.7
ormara_acl,bench_throughput_mpps_to_ns,61720.3
ormara_acl,bench_traffic_mpps,783.69
ormara_acl,bench_traffic_mpps_from_ns,59621.9
ormara_acl,bench_traffic_mpps_to_ns,60884.5
ormara_acl,bench_worst_mpps,596.64
ormara_acl,bench_worst_mpps_from_ns,29318.1
ormara_acl,bench_worst_mpps_to_ns,37697.9
ormara_acl,cell_area_um2,1000.14
ormara_acl,core_area_um2,205516
ormara_acl,die_area_um2,209500
ormara_acl,excepted_endpoints,0
ormara_acl,exceptions,4
ormara_acl,hold_slack_ns,0.00881
ormara_acl,period_ns,0.84
ormara_acl,power_mw,194.162
ormara_acl,setup_slack_ns,0.020415
ormara_acl,synth_cells,2351
ormara_acl,timed_endpoints,5667
ormara_acl,wire_length_um,184375
ormara_acl_b,bench_flow3_mpps,1190.48
ormara_acl_b,bench_flow3_mpps_from_ns,5407.5
ormara_acl_b,bench_flow3_mpps_to_ns,5826.7
ormara_acl_b,bench_flow_mpps,1091.27
ormara_acl_b,bench_flow_mpps_from_ns,3064.7
ormara_acl_b,bench_flow_mpps_to_ns,3980.3
ormara_acl_b,bench_flow_pair_mpps,1007.24
ormara_acl_b,bench_flow_pair_mpps_from_ns,7045.5
ormara_acl_b,bench_flow_pair_mpps_to_ns,7541.9
ormara_acl_b,bench_throughput_mpps,823.72
ormara_acl_b,bench_throughput_mpps_from_ns,59906.7
ormara_acl_b,bench_throughput_mpps_to_ns,61720.3
ormara_acl_b,bench_traffic_mpps,783.69
ormara_acl_b,bench_traffic_mpps_from_ns,59621.9
ormara_acl_b,bench_traffic_mpps_to_ns,60884.5
ormara_acl_b,bench_worst_mpps,596.64
ormara_acl_b,bench_worst_mpps_from_ns,29318.1
ormara_acl_b,bench_worst_mpps_to_ns,37697.9
ormara_acl_b,cell_area_um2,1010.61
ormara_acl_b,core_area_um2,205516
ormara_acl_b,die_area_um2,209500
ormara_acl_b,excepted_endpoints,0
ormara_acl_b,exceptions,4
ormara_acl_b,hold_slack_ns,0.011323
ormara_acl_b,period_ns,0.84
ormara_acl_b,power_mw,194.19
ormara_acl_b,setup_slack_ns,0.021793
ormara_acl_b,synth_cells,7324
ormara_acl_b,timed_endpoints,5667
ormara_acl_b,wire_length_um,185040
