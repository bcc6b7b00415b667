name,figure,value
tdx_port,bench_cycles,2821
tdx_port,bench_drain_flits_per_cycle,0.992
tdx_port,bench_latency_gated_ns,17.851
tdx_port,bench_latency_ns,17.454
tdx_port,bench_line_gbps,398
tdx_port,bench_line_msgs,5.58
tdx_port,bench_port18_gbps,400.2
tdx_port,bench_port18_msgs,1.892
tdx_port,bench_port_gbps,213.9
tdx_port,bench_port_msgs,2
tdx_port,bench_queue_fill,128
tdx_port,bench_stalled_agent_gbps,286
tdx_port,bench_steady_end_ns,2607
tdx_port,bench_steady_start_ns,607
tdx_port,cell_area_um2,12547.5
tdx_port,core_area_um2,21745.9
tdx_port,die_area_um2,22395.1
tdx_port,excepted_endpoints,360
tdx_port,exceptions,12
tdx_port,hold_slack_ns,0.005244
tdx_port,max_delays_ns,1.318
tdx_port,period_ns,0.709
tdx_port,power_mw,108.746
tdx_port,setup_slack_ns,0.030662
tdx_port,synth_cells,70002
tdx_port,timed_endpoints,60983
tdx_port,wire_length_um,574740
tdx_top,bench_cycles,2821
tdx_top,bench_drain_flits_per_cycle,0.992
tdx_top,bench_latency_gated_ns,17.851
tdx_top,bench_latency_ns,17.454
tdx_top,bench_line_gbps,395.7
tdx_top,bench_line_msgs,5.553
tdx_top,bench_port18_gbps,400.2
tdx_top,bench_port18_msgs,1.892
tdx_top,bench_port_gbps,213.9
tdx_top,bench_port_msgs,2
tdx_top,bench_queue_fill,128
tdx_top,bench_stalled_agent_gbps,286.1
tdx_top,bench_steady_end_ns,2607
tdx_top,bench_steady_start_ns,607
tdx_top,cell_area_um2,17028
tdx_top,core_area_um2,163666
tdx_top,die_area_um2,163666
tdx_top,excepted_endpoints,2600
tdx_top,exceptions,18
tdx_top,hold_slack_ns,0.000763
tdx_top,max_delays_ns,1.459
tdx_top,period_ns,0.709
tdx_top,power_mw,622.55
tdx_top,setup_slack_ns,0.031047
tdx_top,synth_cells,80096
tdx_top,timed_endpoints,92637
tdx_top,wire_length_um,1.99729e+06
