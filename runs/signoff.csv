name,figure,value
varberga_oam,bench_idle_from_ns,293655
varberga_oam,bench_idle_to_ns,458257
varberga_oam,bench_latency_cycles,103.9
varberga_oam,bench_load_from_ns,1.25046e+06
varberga_oam,bench_load_to_ns,2.29733e+06
varberga_oam,bench_slot_cycles,79.5
varberga_oam,bench_staged_bytes,62
varberga_oam,cell_area_um2,929717
varberga_oam,core_area_um2,3.98338e+06
varberga_oam,die_area_um2,7.74509e+06
varberga_oam,excepted_endpoints,11680
varberga_oam,exceptions,26
varberga_oam,hold_slack_ns,0.073088
varberga_oam,latency_over_staging,11.59
varberga_oam,max_delays_ns,48.573
varberga_oam,multicycles,5
varberga_oam,period_ns,8.573
varberga_oam,power_mw,91.4324
varberga_oam,setup_slack_ns,0.36898
varberga_oam,synth_cells,35358
varberga_oam,timed_endpoints,93672
varberga_oam,wire_length_um,3.91044e+06
varberga_oam_eco1,bench_idle_from_ns,293655
varberga_oam_eco1,bench_idle_to_ns,458257
varberga_oam_eco1,bench_latency_cycles,103.9
varberga_oam_eco1,bench_load_from_ns,1.25046e+06
varberga_oam_eco1,bench_load_to_ns,2.29733e+06
varberga_oam_eco1,bench_slot_cycles,79.5
varberga_oam_eco1,bench_staged_bytes,64
varberga_oam_eco1,cell_area_um2,914877
varberga_oam_eco1,core_area_um2,3.98338e+06
varberga_oam_eco1,die_area_um2,7.74509e+06
varberga_oam_eco1,excepted_endpoints,10636
varberga_oam_eco1,exceptions,26
varberga_oam_eco1,hold_slack_ns,0.052226
varberga_oam_eco1,latency_over_staging,8.59
varberga_oam_eco1,max_delays_ns,48.573
varberga_oam_eco1,multicycles,5
varberga_oam_eco1,period_ns,8.573
varberga_oam_eco1,power_mw,91.2958
varberga_oam_eco1,setup_slack_ns,0.583583
varberga_oam_eco1,synth_cells,33648
varberga_oam_eco1,timed_endpoints,92513
varberga_oam_eco1,wire_length_um,3.9739e+06
