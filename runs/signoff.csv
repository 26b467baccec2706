name,figure,value
varberga_oam,bench_idle_from_ns,293321
varberga_oam,bench_idle_to_ns,457922
varberga_oam,bench_latency_cycles,90.11
varberga_oam,bench_load_from_ns,1.21747e+06
varberga_oam,bench_load_to_ns,2.26434e+06
varberga_oam,bench_slot_cycles,79.5
varberga_oam,bench_staged_bytes,68
varberga_oam,cell_area_um2,909760
varberga_oam,core_area_um2,3.98338e+06
varberga_oam,die_area_um2,7.74509e+06
varberga_oam,excepted_endpoints,10292
varberga_oam,exceptions,26
varberga_oam,hold_slack_ns,0.044577
varberga_oam,latency_over_staging,-11.89
varberga_oam,max_delays_ns,48.573
varberga_oam,multicycles,5
varberga_oam,period_ns,8.573
varberga_oam,power_mw,103.301
varberga_oam,setup_slack_ns,0.710587
varberga_oam,synth_cells,33784
varberga_oam,timed_endpoints,93146
varberga_oam,wire_length_um,3.72248e+06
