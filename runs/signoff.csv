name,figure,value
hnsf_bank,bench_hit_latency_max,3
hnsf_bank,cell_area_um2,2172.39
hnsf_bank,core_area_um2,14709.8
hnsf_bank,die_area_um2,14976.6
hnsf_bank,excepted_endpoints,0
hnsf_bank,exceptions,2
hnsf_bank,hold_slack_ns,0.009152
hnsf_bank,period_ns,1.111
hnsf_bank,power_mw,19.1206
hnsf_bank,setup_slack_ns,0.01451
hnsf_bank,synth_cells,13812
hnsf_bank,timed_endpoints,10920
hnsf_bank,wire_length_um,123861
hnsf_top,bench_peak_end_ns,8815.2
hnsf_top,bench_peak_start_ns,6037.7
hnsf_top,bench_req_per_kcycle,1000
hnsf_top,bench_snp_latency_max,10
hnsf_top,cell_area_um2,7828.06
hnsf_top,core_area_um2,90322.4
hnsf_top,die_area_um2,90322.4
hnsf_top,excepted_endpoints,392
hnsf_top,exceptions,14
hnsf_top,hold_slack_ns,0.007365
hnsf_top,max_delays_ns,11.111
hnsf_top,period_ns,1.111
hnsf_top,power_mw,99.731
hnsf_top,setup_slack_ns,0.000241
hnsf_top,synth_cells,47816
hnsf_top,timed_endpoints,32690
hnsf_top,wire_length_um,665269
