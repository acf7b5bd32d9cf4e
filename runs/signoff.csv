name,figure,value
rdp_subch,bench_rank_swap_cycles,2
rdp_subch,bench_read_gbps,2816.3
rdp_subch,bench_read_latency_cycles,6
rdp_subch,cell_area_um2,6008.71
rdp_subch,core_area_um2,18595.2
rdp_subch,die_area_um2,19240.8
rdp_subch,excepted_endpoints,0
rdp_subch,exceptions,2
rdp_subch,hold_slack_ns,0.00843
rdp_subch,period_ns,0.909
rdp_subch,power_mw,29.7265
rdp_subch,setup_slack_ns,0.036672
rdp_subch,synth_cells,36365
rdp_subch,timed_endpoints,30910
rdp_subch,wire_length_um,300384
