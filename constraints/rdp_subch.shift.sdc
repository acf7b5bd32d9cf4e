create_clock -name clk_dfi -period 10000 [get_ports clk_dfi]
set_clock_uncertainty -setup 30 [get_clocks clk_dfi]
set_clock_uncertainty -hold 8 [get_clocks clk_dfi]

# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/rdp_subch.ports.sdc
