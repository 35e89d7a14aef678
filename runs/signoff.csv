name,figure,value
segrel_lir,bench_cycles,51131
segrel_lir,bench_latency_cycles,11
segrel_lir,bench_lookup_rate_mps,1000
segrel_lir,cell_area_um2,4950.23
segrel_lir,core_area_um2,29376.5
segrel_lir,die_area_um2,32412.9
segrel_lir,excepted_endpoints,2200
segrel_lir,exceptions,24
segrel_lir,hold_slack_ns,0.009956
segrel_lir,max_delays_ns,16
segrel_lir,period_ns,1
segrel_lir,power_mw,56.9913
segrel_lir,setup_slack_ns,0.080459
segrel_lir,synth_cells,21343
segrel_lir,timed_endpoints,35240
segrel_lir,wire_length_um,445027
segrel_lir_900ps,bench_cycles,54546
segrel_lir_900ps,bench_latency_cycles,11
segrel_lir_900ps,bench_lookup_rate_mps,1111
segrel_lir_900ps,cell_area_um2,5097.52
segrel_lir_900ps,core_area_um2,29376.5
segrel_lir_900ps,die_area_um2,32412.9
segrel_lir_900ps,excepted_endpoints,2200
segrel_lir_900ps,exceptions,24
segrel_lir_900ps,hold_slack_ns,0.01013
segrel_lir_900ps,max_delays_ns,16.9
segrel_lir_900ps,period_ns,0.9
segrel_lir_900ps,power_mw,60.6322
segrel_lir_900ps,setup_slack_ns,0.028055
segrel_lir_900ps,synth_cells,21563
segrel_lir_900ps,timed_endpoints,35240
segrel_lir_900ps,wire_length_um,435375
segrel_lir_900ps_eco1,bench_cycles,54546
segrel_lir_900ps_eco1,bench_latency_cycles,11
segrel_lir_900ps_eco1,bench_lookup_rate_mps,1111
segrel_lir_900ps_eco1,cell_area_um2,5097.52
segrel_lir_900ps_eco1,core_area_um2,29376.5
segrel_lir_900ps_eco1,die_area_um2,32412.9
segrel_lir_900ps_eco1,excepted_endpoints,2200
segrel_lir_900ps_eco1,exceptions,24
segrel_lir_900ps_eco1,hold_slack_ns,0.01013
segrel_lir_900ps_eco1,max_delays_ns,16.9
segrel_lir_900ps_eco1,period_ns,0.9
segrel_lir_900ps_eco1,power_mw,60.6363
segrel_lir_900ps_eco1,setup_slack_ns,0.027663
segrel_lir_900ps_eco1,synth_cells,21583
segrel_lir_900ps_eco1,timed_endpoints,35240
segrel_lir_900ps_eco1,wire_length_um,435956
segrel_lir_eco1,bench_cycles,51131
segrel_lir_eco1,bench_latency_cycles,11
segrel_lir_eco1,bench_lookup_rate_mps,1000
segrel_lir_eco1,cell_area_um2,4950.23
segrel_lir_eco1,core_area_um2,29376.5
segrel_lir_eco1,die_area_um2,32412.9
segrel_lir_eco1,excepted_endpoints,2200
segrel_lir_eco1,exceptions,24
segrel_lir_eco1,hold_slack_ns,0.009957
segrel_lir_eco1,max_delays_ns,16
segrel_lir_eco1,period_ns,1
segrel_lir_eco1,power_mw,56.9957
segrel_lir_eco1,setup_slack_ns,0.081572
segrel_lir_eco1,synth_cells,21363
segrel_lir_eco1,timed_endpoints,35240
segrel_lir_eco1,wire_length_um,445730
segrel_lir_p4,bench_cycles,42571
segrel_lir_p4,bench_latency_cycles,11
segrel_lir_p4,bench_lookup_rate_mps,1000
segrel_lir_p4,cell_area_um2,4250.9
segrel_lir_p4,core_area_um2,9612.01
segrel_lir_p4,die_area_um2,25033.6
segrel_lir_p4,excepted_endpoints,2200
segrel_lir_p4,exceptions,24
segrel_lir_p4,hold_slack_ns,0.008326
segrel_lir_p4,max_delays_ns,16
segrel_lir_p4,period_ns,1
segrel_lir_p4,power_mw,58.46
segrel_lir_p4,setup_slack_ns,0.033043
segrel_lir_p4,synth_cells,17351
segrel_lir_p4,timed_endpoints,29888
segrel_lir_p4,wire_length_um,423850
