name,figure,value
biau,bench_atomic_cycles_per_op,2
biau,bench_cycles,2797
biau,bench_host_cycles_per_req,1
biau,bench_host_latency_checks,1200
biau,bench_pending_entries,26
biau,bench_stream3_cycles_per_req,1
biau,cell_area_um2,13481.9
biau,core_area_um2,48193.2
biau,die_area_um2,52115.1
biau,excepted_endpoints,41896
biau,exceptions,31
biau,hold_slack_ns,0.011979
biau,max_delays_ns,11.176
biau,period_ns,1.176
biau,power_mw,72.7854
biau,setup_slack_ns,0.011089
biau,synth_cells,79641
biau,timed_endpoints,103741
biau,wire_length_um,976308
biau_eco,bench_atomic_cycles_per_op,2
biau_eco,bench_cycles,2797
biau_eco,bench_host_cycles_per_req,1
biau_eco,bench_host_latency_checks,1200
biau_eco,bench_pending_entries,26
biau_eco,bench_stream3_cycles_per_req,1
biau_eco,cell_area_um2,13515.1
biau_eco,core_area_um2,48193.2
biau_eco,die_area_um2,52115.1
biau_eco,excepted_endpoints,41896
biau_eco,exceptions,31
biau_eco,hold_slack_ns,0.011572
biau_eco,max_delays_ns,11.176
biau_eco,period_ns,1.176
biau_eco,power_mw,73.1074
biau_eco,setup_slack_ns,0.010782
biau_eco,synth_cells,79641
biau_eco,timed_endpoints,103741
biau_eco,wire_length_um,976822
