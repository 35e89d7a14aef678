name,figure,value
segrel_lir,bench_cycles,51131
segrel_lir,bench_latency_cycles,11
segrel_lir,bench_lookup_rate_mps,1000
segrel_lir,cell_area_um2,4520.47
segrel_lir,core_area_um2,29376.5
segrel_lir,die_area_um2,32412.9
segrel_lir,excepted_endpoints,1470
segrel_lir,exceptions,16
segrel_lir,hold_slack_ns,0.010985
segrel_lir,max_delays_ns,11
segrel_lir,period_ns,1
segrel_lir,power_mw,56.8603
segrel_lir,setup_slack_ns,0.036912
segrel_lir,synth_cells,21343
segrel_lir,timed_endpoints,23492
segrel_lir,wire_length_um,412002
segrel_lir_900ps,bench_cycles,54546
segrel_lir_900ps,bench_latency_cycles,11
segrel_lir_900ps,bench_lookup_rate_mps,1111
segrel_lir_900ps,cell_area_um2,4527.43
segrel_lir_900ps,core_area_um2,29376.5
segrel_lir_900ps,die_area_um2,32412.9
segrel_lir_900ps,excepted_endpoints,1470
segrel_lir_900ps,exceptions,16
segrel_lir_900ps,hold_slack_ns,0.009974
segrel_lir_900ps,max_delays_ns,11.9
segrel_lir_900ps,period_ns,0.9
segrel_lir_900ps,power_mw,60.419
segrel_lir_900ps,setup_slack_ns,0.032173
segrel_lir_900ps,synth_cells,21563
segrel_lir_900ps,timed_endpoints,23492
segrel_lir_900ps,wire_length_um,425208
