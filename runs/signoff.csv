name,figure,value
dpr_partition,bench_drain_cycles,2048
dpr_partition,bench_scatter_end_ns,2289.7
dpr_partition,bench_scatter_records_per_kilocycle,3900
dpr_partition,bench_scatter_start_ns,307.271
dpr_partition,cell_area_um2,14922.3
dpr_partition,core_area_um2,36956.2
dpr_partition,die_area_um2,37791.4
dpr_partition,excepted_endpoints,8
dpr_partition,exceptions,3
dpr_partition,hold_slack_ns,0.002563
dpr_partition,period_ns,0.943
dpr_partition,power_mw,47.0247
dpr_partition,setup_slack_ns,0.018128
dpr_partition,synth_cells,115932
dpr_partition,timed_endpoints,44012
dpr_partition,wire_length_um,471093
mastic_dpr,bench_drain_cycles,2048
mastic_dpr,bench_scatter_end_ns,2289.7
mastic_dpr,bench_scatter_records_per_kilocycle,3900
mastic_dpr,bench_scatter_start_ns,307.271
mastic_dpr,cell_area_um2,6445.7
mastic_dpr,core_area_um2,294592
mastic_dpr,die_area_um2,299641
mastic_dpr,excepted_endpoints,24
mastic_dpr,exceptions,9
mastic_dpr,hold_slack_ns,0.000313
mastic_dpr,max_delays_ns,2.829
mastic_dpr,period_ns,0.943
mastic_dpr,power_mw,221.126
mastic_dpr,setup_slack_ns,0.013587
mastic_dpr,synth_cells,29935
mastic_dpr,timed_endpoints,47350
mastic_dpr,wire_length_um,503465
