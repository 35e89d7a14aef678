name,figure,value
segrel_lir,bench_cycles,51131
segrel_lir,bench_latency_cycles,11
segrel_lir,bench_lookup_rate_mps,1000
segrel_lir,cell_area_um2,4787.49
segrel_lir,core_area_um2,29376.5
segrel_lir,die_area_um2,32412.9
segrel_lir,excepted_endpoints,2202
segrel_lir,exceptions,22
segrel_lir,hold_slack_ns,0.007984
segrel_lir,max_delays_ns,11
segrel_lir,period_ns,1
segrel_lir,power_mw,56.8453
segrel_lir,setup_slack_ns,0.053714
segrel_lir,synth_cells,21154
segrel_lir,timed_endpoints,35246
segrel_lir,wire_length_um,419402
segrel_lir_900ps,bench_cycles,54546
segrel_lir_900ps,bench_latency_cycles,11
segrel_lir_900ps,bench_lookup_rate_mps,1111
segrel_lir_900ps,cell_area_um2,4940.14
segrel_lir_900ps,core_area_um2,29376.5
segrel_lir_900ps,die_area_um2,32412.9
segrel_lir_900ps,excepted_endpoints,2202
segrel_lir_900ps,exceptions,22
segrel_lir_900ps,hold_slack_ns,0.007692
segrel_lir_900ps,max_delays_ns,11.9
segrel_lir_900ps,period_ns,0.9
segrel_lir_900ps,power_mw,60.4552
segrel_lir_900ps,setup_slack_ns,0.038989
segrel_lir_900ps,synth_cells,21807
segrel_lir_900ps,timed_endpoints,35246
segrel_lir_900ps,wire_length_um,433966
segrel_lir_900ps_eco1,bench_cycles,54546
segrel_lir_900ps_eco1,bench_latency_cycles,11
segrel_lir_900ps_eco1,bench_lookup_rate_mps,1111
segrel_lir_900ps_eco1,cell_area_um2,4940.14
segrel_lir_900ps_eco1,core_area_um2,29376.5
segrel_lir_900ps_eco1,die_area_um2,32412.9
segrel_lir_900ps_eco1,excepted_endpoints,2202
segrel_lir_900ps_eco1,exceptions,22
segrel_lir_900ps_eco1,hold_slack_ns,0.007528
segrel_lir_900ps_eco1,max_delays_ns,11.9
segrel_lir_900ps_eco1,period_ns,0.9
segrel_lir_900ps_eco1,power_mw,60.4599
segrel_lir_900ps_eco1,setup_slack_ns,0.03899
segrel_lir_900ps_eco1,synth_cells,21827
segrel_lir_900ps_eco1,timed_endpoints,35246
segrel_lir_900ps_eco1,wire_length_um,434683
segrel_lir_eco1,bench_cycles,51131
segrel_lir_eco1,bench_latency_cycles,11
segrel_lir_eco1,bench_lookup_rate_mps,1000
segrel_lir_eco1,cell_area_um2,4787.49
segrel_lir_eco1,core_area_um2,29376.5
segrel_lir_eco1,die_area_um2,32412.9
segrel_lir_eco1,excepted_endpoints,2202
segrel_lir_eco1,exceptions,22
segrel_lir_eco1,hold_slack_ns,0.007961
segrel_lir_eco1,max_delays_ns,11
segrel_lir_eco1,period_ns,1
segrel_lir_eco1,power_mw,56.8487
segrel_lir_eco1,setup_slack_ns,0.053714
segrel_lir_eco1,synth_cells,21174
segrel_lir_eco1,timed_endpoints,35246
segrel_lir_eco1,wire_length_um,420156
segrel_lir_p4,bench_cycles,42571
segrel_lir_p4,bench_latency_cycles,11
segrel_lir_p4,bench_lookup_rate_mps,1000
segrel_lir_p4,cell_area_um2,4080.23
segrel_lir_p4,core_area_um2,9612.01
segrel_lir_p4,die_area_um2,25033.6
segrel_lir_p4,excepted_endpoints,2202
segrel_lir_p4,exceptions,22
segrel_lir_p4,hold_slack_ns,0.007788
segrel_lir_p4,max_delays_ns,11
segrel_lir_p4,period_ns,1
segrel_lir_p4,power_mw,58.4539
segrel_lir_p4,setup_slack_ns,0.050394
segrel_lir_p4,synth_cells,17409
segrel_lir_p4,timed_endpoints,29894
segrel_lir_p4,wire_length_um,431977
