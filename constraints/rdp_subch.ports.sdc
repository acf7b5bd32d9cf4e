if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The rank-store macros have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
# Timing views are written without the driving cell, which would otherwise be counted into every arc.
if {!([info exists without_driving_cell] && $without_driving_cell)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set dfi [at_mean_arrival clk_dfi]
set period [get_property [get_clocks clk_dfi] period]

# analog slices
set_input_delay {*}$dfi -max 320 [get_ports {ana_dq_sample ana_dqs_sample}]
# The top times these inputs from its own register's early clock to this partition's late clock,
# with no credit for the trunk that both share. That costs 10% of the top's clock latency at the
# partition pin, 30 ps at FF, which the inputs carry here as a hold margin, so that the delay is
# placed once at the partition's pins instead of at every copy's ports.
set_input_delay {*}$dfi -min -30 [get_ports {ana_dq_sample ana_dqs_sample}]
set_output_delay {*}$dfi -max 320 [get_ports {ana_dq_trim ana_dqs_delay ana_gate_code ana_gate_en}]
set_output_delay {*}$dfi -min 0 [get_ports {ana_dq_trim ana_dqs_delay ana_gate_code ana_gate_en}]

# dfi read data
# The top's own 410 ps budget and 60 ps for the band's wire leave 409 ps inside.
set_output_delay {*}$dfi -max 470 [get_ports {dfi_rddata dfi_rddata_valid}]
set_output_delay {*}$dfi -min 0 [get_ports {dfi_rddata dfi_rddata_valid}]

# band above the partition
# These ports join a register of the read decoder or the register block in the band to a port
# register here. The band's register and wire take 579 ps and the port register 300 ps, with the
# uncertainty counted once.
set band_inputs [get_ports {rst_dfi_n cmd_* cfg_* mem_req mem_write mem_addr mem_wdata}]
set band_outputs [get_ports {mem_ack mem_rdata sts_*}]
set_input_delay {*}$dfi -max 579 $band_inputs
set_input_delay {*}$dfi -min 0 $band_inputs
set_output_delay {*}$dfi -max 579 $band_outputs
set_output_delay {*}$dfi -min 0 $band_outputs

# scan
# The specification gives scan no budget, so each side keeps 45% of the period.
set scan_budget [expr {0.45 * $period}]
set_input_delay {*}$dfi -max $scan_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$dfi -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$dfi -max $scan_budget [get_ports scan_out]
set_output_delay {*}$dfi -min 0 [get_ports scan_out]
