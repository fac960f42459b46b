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
acl_column,bench_throughput_mpps,832.27
acl_column,bench_throughput_mpps_from_ns,59892.4
acl_column,bench_throughput_mpps_to_ns,61694.2
acl_column,bench_traffic_mpps,784.54
acl_column,bench_traffic_mpps_from_ns,59623.6
acl_column,bench_traffic_mpps_to_ns,60881.9
acl_column,bench_worst_mpps,596.54
acl_column,bench_worst_mpps_from_ns,29318.9
acl_column,bench_worst_mpps_to_ns,37698.8
acl_column,cell_area_um2,9024.55
acl_column,core_area_um2,24703
acl_column,die_area_um2,25392.8
acl_column,excepted_endpoints,0
acl_column,exceptions,4
acl_column,hold_slack_ns,0.010147
acl_column,period_ns,0.84
acl_column,power_mw,33.0257
acl_column,setup_slack_ns,0.031523
acl_column,synth_cells,38331
acl_column,timed_endpoints,49646
acl_column,wire_length_um,467250
acl_column_b,bench_flow3_mpps,1190.48
acl_column_b,bench_flow3_mpps_from_ns,5407.5
acl_column_b,bench_flow3_mpps_to_ns,5826.7
acl_column_b,bench_flow_mpps,1091.27
acl_column_b,bench_flow_mpps_from_ns,3064.7
acl_column_b,bench_flow_mpps_to_ns,3980.3
acl_column_b,bench_flow_pair_mpps,1007.24
acl_column_b,bench_flow_pair_mpps_from_ns,7045.5
acl_column_b,bench_flow_pair_mpps_to_ns,7541.9
acl_column_b,bench_throughput_mpps,832.27
acl_column_b,bench_throughput_mpps_from_ns,59892.4
acl_column_b,bench_throughput_mpps_to_ns,61694.2
acl_column_b,bench_traffic_mpps,784.54
acl_column_b,bench_traffic_mpps_from_ns,59623.6
acl_column_b,bench_traffic_mpps_to_ns,60881.9
acl_column_b,bench_worst_mpps,596.54
acl_column_b,bench_worst_mpps_from_ns,29318.9
acl_column_b,bench_worst_mpps_to_ns,37698.8
acl_column_b,cell_area_um2,9093.93
acl_column_b,core_area_um2,24703
acl_column_b,die_area_um2,25392.8
acl_column_b,excepted_endpoints,0
acl_column_b,exceptions,4
acl_column_b,hold_slack_ns,0.011695
acl_column_b,period_ns,0.84
acl_column_b,power_mw,33.0304
acl_column_b,setup_slack_ns,0.013862
acl_column_b,synth_cells,46239
acl_column_b,timed_endpoints,49646
acl_column_b,wire_length_um,468093
acl_head,bench_flow3_mpps,1190.48
acl_head,bench_flow3_mpps_from_ns,5407.5
acl_head,bench_flow3_mpps_to_ns,5826.7
acl_head,bench_flow_mpps,1091.27
acl_head,bench_flow_mpps_from_ns,3064.7
acl_head,bench_flow_mpps_to_ns,3980.3
acl_head,bench_flow_pair_mpps,1007.24
acl_head,bench_flow_pair_mpps_from_ns,7045.5
acl_head,bench_flow_pair_mpps_to_ns,7541.9
acl_head,bench_throughput_mpps,832.27
acl_head,bench_throughput_mpps_from_ns,59892.4
acl_head,bench_throughput_mpps_to_ns,61694.2
acl_head,bench_traffic_mpps,784.54
acl_head,bench_traffic_mpps_from_ns,59623.6
acl_head,bench_traffic_mpps_to_ns,60881.9
acl_head,bench_worst_mpps,596.54
acl_head,bench_worst_mpps_from_ns,29318.9
acl_head,bench_worst_mpps_to_ns,37698.8
acl_head,cell_area_um2,1208.42
acl_head,core_area_um2,12827.3
acl_head,die_area_um2,13374.4
acl_head,excepted_endpoints,0
acl_head,exceptions,4
acl_head,hold_slack_ns,0.012701
acl_head,period_ns,0.84
acl_head,power_mw,59.9203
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
acl_head_b,bench_throughput_mpps,832.27
acl_head_b,bench_throughput_mpps_from_ns,59892.4
acl_head_b,bench_throughput_mpps_to_ns,61694.2
acl_head_b,bench_traffic_mpps,784.54
acl_head_b,bench_traffic_mpps_from_ns,59623.6
acl_head_b,bench_traffic_mpps_to_ns,60881.9
acl_head_b,bench_worst_mpps,596.54
acl_head_b,bench_worst_mpps_from_ns,29318.9
acl_head_b,bench_worst_mpps_to_ns,37698.8
acl_head_b,cell_area_um2,1210.96
acl_head_b,core_area_um2,12827.3
acl_head_b,die_area_um2,13374.4
acl_head_b,excepted_endpoints,0
acl_head_b,exceptions,4
acl_head_b,hold_slack_ns,0.013312
acl_head_b,period_ns,0.84
acl_head_b,power_mw,59.9205
acl_head_b,setup_slack_ns,0.050879
acl_head_b,synth_cells,7528
acl_head_b,timed_endpoints,8044
acl_head_b,wire_length_um,106237
ormara_acl,bench_flow3_mpps,1190.48
ormara_acl,bench_flow3_mpps_from_ns,5407.5
ormara_acl,bench_flow3_mpps_to_ns,5826.7
ormara_acl,bench_flow_mpps,1091.27
ormara_acl,bench_flow_mpps_from_ns,3064.7
ormara_acl,bench_flow_mpps_to_ns,3980.3
ormara_acl,bench_flow_pair_mpps,1007.24
ormara_acl,bench_flow_pair_mpps_from_ns,7045.5
ormara_acl,bench_flow_pair_mpps_to_ns,7541.9
ormara_acl,bench_throughput_mpps,832.27
ormara_acl,bench_throughput_mpps_from_ns,59892.4
ormara_acl,bench_throughput_mpps_to_ns,61694.2
ormara_acl,bench_traffic_mpps,784.54
ormara_acl,bench_traffic_mpps_from_ns,59623.6
ormara_acl,bench_traffic_mpps_to_ns,60881.9
ormara_acl,bench_worst_mpps,596.54
ormara_acl,bench_worst_mpps_from_ns,29318.9
ormara_acl,bench_worst_mpps_to_ns,37698.8
ormara_acl,cell_area_um2,932.566
ormara_acl,core_area_um2,206019
ormara_acl,die_area_um2,210008
ormara_acl,excepted_endpoints,0
ormara_acl,exceptions,4
ormara_acl,hold_slack_ns,0.004001
ormara_acl,period_ns,0.84
ormara_acl,power_mw,193.78
ormara_acl,setup_slack_ns,0.008934
ormara_acl,synth_cells,2351
ormara_acl,timed_endpoints,5667
ormara_acl,wire_length_um,179515
ormara_acl_b,bench_flow3_mpps,1190.48
ormara_acl_b,bench_flow3_mpps_from_ns,5407.5
ormara_acl_b,bench_flow3_mpps_to_ns,5826.7
ormara_acl_b,bench_flow_mpps,1091.27
ormara_acl_b,bench_flow_mpps_from_ns,3064.7
ormara_acl_b,bench_flow_mpps_to_ns,3980.3
ormara_acl_b,bench_flow_pair_mpps,1007.24
ormara_acl_b,bench_flow_pair_mpps_from_ns,7045.5
ormara_acl_b,bench_flow_pair_mpps_to_ns,7541.9
ormara_acl_b,bench_throughput_mpps,832.27
ormara_acl_b,bench_throughput_mpps_from_ns,59892.4
ormara_acl_b,bench_throughput_mpps_to_ns,61694.2
ormara_acl_b,bench_traffic_mpps,784.54
ormara_acl_b,bench_traffic_mpps_from_ns,59623.6
ormara_acl_b,bench_traffic_mpps_to_ns,60881.9
ormara_acl_b,bench_worst_mpps,596.54
ormara_acl_b,bench_worst_mpps_from_ns,29318.9
ormara_acl_b,bench_worst_mpps_to_ns,37698.8
ormara_acl_b,cell_area_um2,942.684
ormara_acl_b,core_area_um2,206019
ormara_acl_b,die_area_um2,210008
ormara_acl_b,excepted_endpoints,0
ormara_acl_b,exceptions,4
ormara_acl_b,hold_slack_ns,0.011288
ormara_acl_b,period_ns,0.84
ormara_acl_b,power_mw,193.799
ormara_acl_b,setup_slack_ns,0.010402
ormara_acl_b,synth_cells,6873
ormara_acl_b,timed_endpoints,5667
ormara_acl_b,wire_length_um,179713
