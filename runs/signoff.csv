name,figure,value
lepus_rdp,bench_rank_swap_cycles,2
lepus_rdp,bench_read_gbps,2816.3
lepus_rdp,bench_read_latency_cycles,6
lepus_rdp,cell_area_um2,2759.89
lepus_rdp,core_area_um2,208075
lepus_rdp,die_area_um2,210784
lepus_rdp,excepted_endpoints,3276
lepus_rdp,exceptions,10
lepus_rdp,hold_slack_ns,0.00234
lepus_rdp,max_delays_ns,10.909
lepus_rdp,period_ns,0.909
lepus_rdp,power_mw,249.847
lepus_rdp,setup_slack_ns,0.120776
lepus_rdp,synth_cells,7540
lepus_rdp,timed_endpoints,34880
lepus_rdp,wire_length_um,498056
lepus_rdp-eco1,bench_rank_swap_cycles,2
lepus_rdp-eco1,bench_read_gbps,2816.3
lepus_rdp-eco1,bench_read_latency_cycles,6
lepus_rdp-eco1,cell_area_um2,2760.68
lepus_rdp-eco1,core_area_um2,208075
lepus_rdp-eco1,die_area_um2,210784
lepus_rdp-eco1,excepted_endpoints,3276
lepus_rdp-eco1,exceptions,10
lepus_rdp-eco1,hold_slack_ns,0.00234
lepus_rdp-eco1,max_delays_ns,10.909
lepus_rdp-eco1,period_ns,0.909
lepus_rdp-eco1,power_mw,249.812
lepus_rdp-eco1,setup_slack_ns,0.120776
lepus_rdp-eco1,synth_cells,7543
lepus_rdp-eco1,timed_endpoints,34884
lepus_rdp-eco1,wire_length_um,498229
lepus_rdp-eco2,bench_rank_swap_cycles,2
lepus_rdp-eco2,bench_read_gbps,2816.3
lepus_rdp-eco2,bench_read_latency_cycles,6
lepus_rdp-eco2,cell_area_um2,2545.67
lepus_rdp-eco2,core_area_um2,208075
lepus_rdp-eco2,die_area_um2,210784
lepus_rdp-eco2,excepted_endpoints,3276
lepus_rdp-eco2,exceptions,10
lepus_rdp-eco2,hold_slack_ns,0.006285
lepus_rdp-eco2,max_delays_ns,10.909
lepus_rdp-eco2,period_ns,0.909
lepus_rdp-eco2,power_mw,250.26
lepus_rdp-eco2,setup_slack_ns,0.101712
lepus_rdp-eco2,synth_cells,7548
lepus_rdp-eco2,timed_endpoints,34884
lepus_rdp-eco2,wire_length_um,400968
lepus_rdp-r13,bench_rank_swap_cycles,2
lepus_rdp-r13,bench_read_gbps,2816.3
lepus_rdp-r13,bench_read_latency_cycles,6
lepus_rdp-r13,cell_area_um2,2545.67
lepus_rdp-r13,core_area_um2,208075
lepus_rdp-r13,die_area_um2,210784
lepus_rdp-r13,excepted_endpoints,3276
lepus_rdp-r13,exceptions,10
lepus_rdp-r13,hold_slack_ns,0.006287
lepus_rdp-r13,max_delays_ns,10.909
lepus_rdp-r13,period_ns,0.909
lepus_rdp-r13,power_mw,250.258
lepus_rdp-r13,setup_slack_ns,0.101726
lepus_rdp-r13,synth_cells,7543
lepus_rdp-r13,timed_endpoints,34884
lepus_rdp-r13,wire_length_um,400363
lepus_rdp-r15,bench_rank_swap_cycles,2
lepus_rdp-r15,bench_read_gbps,2816.3
lepus_rdp-r15,bench_read_latency_cycles,6
lepus_rdp-r15,cell_area_um2,2532.76
lepus_rdp-r15,core_area_um2,208075
lepus_rdp-r15,die_area_um2,210784
lepus_rdp-r15,excepted_endpoints,3276
lepus_rdp-r15,exceptions,10
lepus_rdp-r15,hold_slack_ns,0.006918
lepus_rdp-r15,max_delays_ns,10.909
lepus_rdp-r15,period_ns,0.909
lepus_rdp-r15,power_mw,250.257
lepus_rdp-r15,setup_slack_ns,0.096037
lepus_rdp-r15,synth_cells,7548
lepus_rdp-r15,timed_endpoints,34884
lepus_rdp-r15,wire_length_um,386890
lepus_rdp-r16,bench_rank_swap_cycles,2
lepus_rdp-r16,bench_read_gbps,2816.3
lepus_rdp-r16,bench_read_latency_cycles,6
lepus_rdp-r16,cell_area_um2,2560.53
lepus_rdp-r16,core_area_um2,208075
lepus_rdp-r16,die_area_um2,210784
lepus_rdp-r16,excepted_endpoints,3276
lepus_rdp-r16,exceptions,10
lepus_rdp-r16,hold_slack_ns,0.007103
lepus_rdp-r16,max_delays_ns,10.909
lepus_rdp-r16,period_ns,0.909
lepus_rdp-r16,power_mw,250.327
lepus_rdp-r16,setup_slack_ns,0.102285
lepus_rdp-r16,synth_cells,7548
lepus_rdp-r16,timed_endpoints,34884
lepus_rdp-r16,wire_length_um,386294
rdp_subch,bench_rank_swap_cycles,2
rdp_subch,bench_read_gbps,2816.3
rdp_subch,bench_read_latency_cycles,6
rdp_subch,cell_area_um2,6587.62
rdp_subch,core_area_um2,19387.6
rdp_subch,die_area_um2,20046.7
rdp_subch,excepted_endpoints,0
rdp_subch,exceptions,2
rdp_subch,hold_slack_ns,0.008623
rdp_subch,period_ns,0.909
rdp_subch,power_mw,30.5424
rdp_subch,setup_slack_ns,0.041592
rdp_subch,synth_cells,40055
rdp_subch,timed_endpoints,32050
rdp_subch,wire_length_um,399117
