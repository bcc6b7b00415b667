name,figure,value
tdx_port,bench_cycles,2821
tdx_port,bench_drain_flits_per_cycle,0.99
tdx_port,bench_latency_gated_ns,17.851
tdx_port,bench_latency_ns,17.454
tdx_port,bench_line_gbps,398.4
tdx_port,bench_port18_gbps,400.1
tdx_port,bench_port_gbps,240.6
tdx_port,bench_queue_fill,128
tdx_port,bench_stalled_agent_gbps,278.8
tdx_port,bench_steady_end_ns,2607
tdx_port,bench_steady_start_ns,607
tdx_port,cell_area_um2,12588.7
tdx_port,core_area_um2,21745.9
tdx_port,die_area_um2,22395.1
tdx_port,excepted_endpoints,360
tdx_port,exceptions,12
tdx_port,hold_slack_ns,0.007149
tdx_port,max_delays_ns,1.318
tdx_port,period_ns,0.709
tdx_port,power_mw,114.026
tdx_port,setup_slack_ns,0.025608
tdx_port,synth_cells,69917
tdx_port,timed_endpoints,60968
tdx_port,wire_length_um,586541
tdx_top,bench_cycles,2821
tdx_top,bench_drain_flits_per_cycle,0.99
tdx_top,bench_latency_gated_ns,17.851
tdx_top,bench_latency_ns,17.454
tdx_top,bench_line_gbps,398.4
tdx_top,bench_port18_gbps,400.1
tdx_top,bench_port_gbps,240.6
tdx_top,bench_queue_fill,128
tdx_top,bench_stalled_agent_gbps,278.8
tdx_top,bench_steady_end_ns,2607
tdx_top,bench_steady_start_ns,607
tdx_top,cell_area_um2,16982.2
tdx_top,core_area_um2,163666
tdx_top,die_area_um2,163666
tdx_top,excepted_endpoints,2600
tdx_top,exceptions,18
tdx_top,hold_slack_ns,0.006348
tdx_top,max_delays_ns,1.459
tdx_top,period_ns,0.709
tdx_top,power_mw,650.251
tdx_top,setup_slack_ns,0.033959
tdx_top,synth_cells,79089
tdx_top,timed_endpoints,92541
tdx_top,wire_length_um,1.99325e+06
