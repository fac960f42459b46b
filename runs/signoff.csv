name,figure,value
acl_column,bench_throughput_mpps,828.23
acl_column,bench_throughput_mpps_from_ns,59896.6
acl_column,bench_throughput_mpps_to_ns,61704.3
acl_column,bench_traffic_mpps,783.71
acl_column,bench_traffic_mpps_from_ns,59623.6
acl_column,bench_traffic_mpps_to_ns,60885.3
acl_column,bench_worst_mpps,595.14
acl_column,bench_worst_mpps_from_ns,47303.3
acl_column,bench_worst_mpps_to_ns,64105.9
acl_column,cell_area_um2,8522.37
acl_column,core_area_um2,23634.8
acl_column,die_area_um2,24311.8
acl_column,excepted_endpoints,0
acl_column,exceptions,4
acl_column,hold_slack_ns,0.011792
acl_column,period_ns,0.84
acl_column,power_mw,31.889
acl_column,setup_slack_ns,0.032639
acl_column,synth_cells,34212
acl_column,timed_endpoints,49086
acl_column,wire_length_um,421461
acl_head,bench_throughput_mpps,828.23
acl_head,bench_throughput_mpps_from_ns,59896.6
acl_head,bench_throughput_mpps_to_ns,61704.3
acl_head,bench_traffic_mpps,783.71
acl_head,bench_traffic_mpps_from_ns,59623.6
acl_head,bench_traffic_mpps_to_ns,60885.3
acl_head,bench_worst_mpps,595.14
acl_head,bench_worst_mpps_from_ns,47303.3
acl_head,bench_worst_mpps_to_ns,64105.9
acl_head,cell_area_um2,1162.14
acl_head,core_area_um2,12827.3
acl_head,die_area_um2,13374.4
acl_head,excepted_endpoints,0
acl_head,exceptions,4
acl_head,hold_slack_ns,0.006254
acl_head,period_ns,0.84
acl_head,power_mw,59.8636
acl_head,setup_slack_ns,0.076265
acl_head,synth_cells,4427
acl_head,timed_endpoints,8044
acl_head,wire_length_um,111874
ormara_acl,bench_throughput_mpps,828.23
ormara_acl,bench_throughput_mpps_from_ns,59896.6
ormara_acl,bench_throughput_mpps_to_ns,61704.3
ormara_acl,bench_traffic_mpps,783.71
ormara_acl,bench_traffic_mpps_from_ns,59623.6
ormara_acl,bench_traffic_mpps_to_ns,60885.3
ormara_acl,bench_worst_mpps,595.14
ormara_acl,bench_worst_mpps_from_ns,47303.3
ormara_acl,bench_worst_mpps_to_ns,64105.9
ormara_acl,cell_area_um2,784.302
ormara_acl,core_area_um2,221638
ormara_acl,die_area_um2,225801
ormara_acl,excepted_endpoints,0
ormara_acl,exceptions,4
ormara_acl,hold_slack_ns,0.008314
ormara_acl,period_ns,0.84
ormara_acl,power_mw,188.787
ormara_acl,setup_slack_ns,0.011019
ormara_acl,synth_cells,2343
ormara_acl,timed_endpoints,5643
ormara_acl,wire_length_um,143631
