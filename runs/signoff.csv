name,figure,value
mju,bench_compare_rate,3.9935
mju,bench_first_pair_cycles,15
mju,cell_area_um2,3784.02
mju,core_area_um2,108530
mju,die_area_um2,110043
mju,excepted_endpoints,450
mju,exceptions,14
mju,hold_slack_ns,0.001961
mju,max_delays_ns,14.889
mju,period_ns,0.889
mju,power_mw,258.648
mju,setup_slack_ns,0.00072
mju,synth_cells,14205
mju,timed_endpoints,25794
mju,wire_length_um,470218
mju_ingest,bench_compare_rate,3.9935
mju_ingest,bench_first_pair_cycles,15
mju_ingest,cell_area_um2,6420.03
mju_ingest,core_area_um2,12403.9
mju_ingest,die_area_um2,12985.4
mju_ingest,excepted_endpoints,942
mju_ingest,exceptions,14
mju_ingest,hold_slack_ns,0.005165
mju_ingest,max_delays_ns,4.889
mju_ingest,period_ns,0.889
mju_ingest,power_mw,62.5844
mju_ingest,setup_slack_ns,0.006588
mju_ingest,synth_cells,35117
mju_ingest,timed_endpoints,32918
mju_ingest,wire_length_um,264484
mju_slice,bench_compare_rate,3.9935
mju_slice,bench_first_pair_cycles,15
mju_slice,cell_area_um2,6515.98
mju_slice,core_area_um2,18014.8
mju_slice,die_area_um2,18522.4
mju_slice,excepted_endpoints,418
mju_slice,exceptions,18
mju_slice,hold_slack_ns,0.005084
mju_slice,max_delays_ns,14.889
mju_slice,period_ns,0.889
mju_slice,power_mw,41.192
mju_slice,setup_slack_ns,0.015266
mju_slice,synth_cells,27711
mju_slice,timed_endpoints,47698
mju_slice,wire_length_um,388713
