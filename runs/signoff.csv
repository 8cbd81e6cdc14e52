name,figure,value
ldpc_engine,bench_codeword_cycles,24629
ldpc_engine,bench_virus_check_node_rate_pct,32
ldpc_engine,bench_virus_cycles,19481
ldpc_engine,bench_virus_end_ns,15465
ldpc_engine,bench_virus_posterior_rate_pct,63.9
ldpc_engine,bench_virus_start_ns,7102
ldpc_engine,cell_area_um2,6076.26
ldpc_engine,core_area_um2,28579.7
ldpc_engine,die_area_um2,29335
ldpc_engine,excepted_endpoints,128
ldpc_engine,exceptions,13
ldpc_engine,hold_slack_ns,0.002639
ldpc_engine,period_ns,0.941
ldpc_engine,power_mw,82.363
ldpc_engine,setup_slack_ns,0.01268
ldpc_engine,synth_cells,42203
ldpc_engine,timed_endpoints,38227
ldpc_engine,wire_length_um,398190
ldpc_top,bench_codeword_cycles,24629
ldpc_top,bench_virus_check_node_rate_pct,32
ldpc_top,bench_virus_cycles,19481
ldpc_top,bench_virus_end_ns,15465
ldpc_top,bench_virus_posterior_rate_pct,63.9
ldpc_top,bench_virus_start_ns,7102
ldpc_top,cell_area_um2,4427.9
ldpc_top,core_area_um2,298788
ldpc_top,die_area_um2,303750
ldpc_top,excepted_endpoints,1586
ldpc_top,exceptions,18
ldpc_top,hold_slack_ns,0.002035
ldpc_top,max_delays_ns,2.823
ldpc_top,period_ns,0.941
ldpc_top,power_mw,663.603
ldpc_top,setup_slack_ns,0.011125
ldpc_top,synth_cells,13662
ldpc_top,timed_endpoints,34920
ldpc_top,wire_length_um,932025
