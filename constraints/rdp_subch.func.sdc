create_clock -name clk_dfi -period 909 [get_ports clk_dfi]
set_clock_uncertainty -setup 30 [get_clocks clk_dfi]
set_clock_uncertainty -hold 8 [get_clocks clk_dfi]

# Scan enable is held low in functional timing. The flow sets scan_enable_free to time it as a
# port instead, so that shift paths get hold repair from this file too.
if {!([info exists scan_enable_free] && $scan_enable_free)} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/rdp_subch.ports.sdc
