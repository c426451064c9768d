name,figure,value
hnsf_bank,bench_hit_latency_max,3
hnsf_bank,cell_area_um2,2163.07
hnsf_bank,core_area_um2,15993.1
hnsf_bank,die_area_um2,16271.3
hnsf_bank,excepted_endpoints,0
hnsf_bank,exceptions,2
hnsf_bank,hold_slack_ns,0.010248
hnsf_bank,period_ns,1.111
hnsf_bank,power_mw,19.053
hnsf_bank,setup_slack_ns,0.014514
hnsf_bank,synth_cells,13812
hnsf_bank,timed_endpoints,10920
hnsf_bank,wire_length_um,126175
