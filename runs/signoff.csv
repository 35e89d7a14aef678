name,figure,value
segrel_lir,bench_cycles,51131
segrel_lir,bench_latency_cycles,11
segrel_lir,bench_lookup_rate_mps,1000
segrel_lir,cell_area_um2,4811.82
segrel_lir,core_area_um2,29376.5
segrel_lir,die_area_um2,32412.9
segrel_lir,excepted_endpoints,2200
segrel_lir,exceptions,24
segrel_lir,hold_slack_ns,0.007621
segrel_lir,max_delays_ns,16
segrel_lir,period_ns,1
segrel_lir,power_mw,56.9212
segrel_lir,setup_slack_ns,0.040244
segrel_lir,synth_cells,21343
segrel_lir,timed_endpoints,35240
segrel_lir,wire_length_um,439249
segrel_lir_900ps,bench_cycles,54546
segrel_lir_900ps,bench_latency_cycles,11
segrel_lir_900ps,bench_lookup_rate_mps,1111
segrel_lir_900ps,cell_area_um2,4935.71
segrel_lir_900ps,core_area_um2,29376.5
segrel_lir_900ps,die_area_um2,32412.9
segrel_lir_900ps,excepted_endpoints,2200
segrel_lir_900ps,exceptions,24
segrel_lir_900ps,hold_slack_ns,0.007392
segrel_lir_900ps,max_delays_ns,16.9
segrel_lir_900ps,period_ns,0.9
segrel_lir_900ps,power_mw,60.5909
segrel_lir_900ps,setup_slack_ns,0.030877
segrel_lir_900ps,synth_cells,21563
segrel_lir_900ps,timed_endpoints,35240
segrel_lir_900ps,wire_length_um,433290
segrel_lir_900ps_eco1,bench_cycles,54546
segrel_lir_900ps_eco1,bench_latency_cycles,11
segrel_lir_900ps_eco1,bench_lookup_rate_mps,1111
segrel_lir_900ps_eco1,cell_area_um2,4935.71
segrel_lir_900ps_eco1,core_area_um2,29376.5
segrel_lir_900ps_eco1,die_area_um2,32412.9
segrel_lir_900ps_eco1,excepted_endpoints,2200
segrel_lir_900ps_eco1,exceptions,24
segrel_lir_900ps_eco1,hold_slack_ns,0.007145
segrel_lir_900ps_eco1,max_delays_ns,16.9
segrel_lir_900ps_eco1,period_ns,0.9
segrel_lir_900ps_eco1,power_mw,60.5947
segrel_lir_900ps_eco1,setup_slack_ns,0.030873
segrel_lir_900ps_eco1,synth_cells,21583
segrel_lir_900ps_eco1,timed_endpoints,35240
segrel_lir_900ps_eco1,wire_length_um,433849
segrel_lir_eco1,bench_cycles,51131
segrel_lir_eco1,bench_latency_cycles,11
segrel_lir_eco1,bench_lookup_rate_mps,1000
segrel_lir_eco1,cell_area_um2,4811.82
segrel_lir_eco1,core_area_um2,29376.5
segrel_lir_eco1,die_area_um2,32412.9
segrel_lir_eco1,excepted_endpoints,2200
segrel_lir_eco1,exceptions,24
segrel_lir_eco1,hold_slack_ns,0.007618
segrel_lir_eco1,max_delays_ns,16
segrel_lir_eco1,period_ns,1
segrel_lir_eco1,power_mw,56.9267
segrel_lir_eco1,setup_slack_ns,0.040244
segrel_lir_eco1,synth_cells,21363
segrel_lir_eco1,timed_endpoints,35240
segrel_lir_eco1,wire_length_um,439944
segrel_lir_p4,bench_cycles,42571
segrel_lir_p4,bench_latency_cycles,11
segrel_lir_p4,bench_lookup_rate_mps,1000
segrel_lir_p4,cell_area_um2,4033.44
segrel_lir_p4,core_area_um2,9612.01
segrel_lir_p4,die_area_um2,25033.6
segrel_lir_p4,excepted_endpoints,2200
segrel_lir_p4,exceptions,24
segrel_lir_p4,hold_slack_ns,0.008658
segrel_lir_p4,max_delays_ns,16
segrel_lir_p4,period_ns,1
segrel_lir_p4,power_mw,58.1173
segrel_lir_p4,setup_slack_ns,0.032183
segrel_lir_p4,synth_cells,17351
segrel_lir_p4,timed_endpoints,29888
segrel_lir_p4,wire_length_um,416599
