name,figure,value
thebe_ird,bench_block_interval_cycles,96
thebe_ird,bench_cycles,26062
thebe_ird,cell_area_um2,19761.1
thebe_ird,core_area_um2,42996.9
thebe_ird,die_area_um2,44915.9
thebe_ird,excepted_endpoints,3381
thebe_ird,exceptions,13
thebe_ird,hold_slack_ns,0.008837
thebe_ird,max_delays_ns,0.8
thebe_ird,period_ns,0.8
thebe_ird,power_mw,65.6852
thebe_ird,setup_slack_ns,0.020644
thebe_ird,synth_cells,102760
thebe_ird,timed_endpoints,113556
thebe_ird,wire_length_um,811989
thebe_ird_eco1,bench_block_interval_cycles,96
thebe_ird_eco1,bench_cycles,25511
thebe_ird_eco1,cell_area_um2,22467.1
thebe_ird_eco1,core_area_um2,46050.1
thebe_ird_eco1,die_area_um2,48035.3
thebe_ird_eco1,excepted_endpoints,3285
thebe_ird_eco1,exceptions,13
thebe_ird_eco1,hold_slack_ns,0.007239
thebe_ird_eco1,max_delays_ns,0.909
thebe_ird_eco1,period_ns,0.909
thebe_ird_eco1,power_mw,63.0279
thebe_ird_eco1,setup_slack_ns,0.028047
thebe_ird_eco1,synth_cells,106131
thebe_ird_eco1,timed_endpoints,138862
thebe_ird_eco1,wire_length_um,875596
