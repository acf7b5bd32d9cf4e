name,figure,value
rdp_subch,bench_rank_swap_cycles,2
rdp_subch,bench_read_gbps,2816.3
rdp_subch,bench_read_latency_cycles,6
rdp_subch,cell_area_um2,6418.87
rdp_subch,core_area_um2,19387.6
rdp_subch,die_area_um2,20046.7
rdp_subch,excepted_endpoints,0
rdp_subch,exceptions,2
rdp_subch,hold_slack_ns,0.008776
rdp_subch,period_ns,0.909
rdp_subch,power_mw,30.1881
rdp_subch,setup_slack_ns,0.03773
rdp_subch,synth_cells,39669
rdp_subch,timed_endpoints,32050
rdp_subch,wire_length_um,379085
