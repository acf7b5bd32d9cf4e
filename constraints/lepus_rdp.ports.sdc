if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock transition
# Release 1.3 holds every pin of both clock networks, tree and tap inputs and partition clock pins
# included, to the registers' 60 ps. The figure binds at every corner, so at the slow corner, where
# the tree's edges are about 7% slower than at the typical corner that the registers' limit is
# read at. The flow and the release's sign-off set limit_clock_transition.
if {[info exists limit_clock_transition] && $limit_clock_transition} {
    set_max_transition 60 -clock_path [all_clocks]
}

# drivers and loads
# Timing views are written without the driving cell, which would otherwise be counted into every arc.
if {!([info exists without_driving_cell] && $without_driving_cell)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set dfi [at_mean_arrival clk_dfi]
set apb [at_mean_arrival clk_apb]
set dfi_period [get_property [get_clocks clk_dfi] period]
set apb_period [get_property [get_clocks clk_apb] period]

# dfi clock: analog slices
set_input_delay {*}$dfi -max 320 [get_ports {ana_dq_sample ana_dqs_sample}]
set_input_delay {*}$dfi -min 0 [get_ports {ana_dq_sample ana_dqs_sample}]
set_output_delay {*}$dfi -max 320 [get_ports {ana_dq_trim ana_dqs_delay ana_gate_code ana_gate_en}]
set_output_delay {*}$dfi -min 0 [get_ports {ana_dq_trim ana_dqs_delay ana_gate_code ana_gate_en}]

# dfi clock: read commands and data
set_input_delay {*}$dfi -max 410 [get_ports {dfi_rddata_en dfi_rddata_cs}]
set_input_delay {*}$dfi -min 0 [get_ports {dfi_rddata_en dfi_rddata_cs}]
set_output_delay {*}$dfi -max 410 [get_ports {dfi_rddata dfi_rddata_valid dfi_init_complete}]
set_output_delay {*}$dfi -min 0 [get_ports {dfi_rddata dfi_rddata_valid dfi_init_complete}]

# apb clock
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan
# Chains 0 to 67 are clocked by clk_dfi and chain 68 by clk_apb. Test pins get 45% of their clock's period.
set dfi_scan_in [get_ports {scan_in[*]}]
set dfi_scan_out [get_ports {scan_out[*]}]
set apb_scan_in [get_ports {scan_in[68]}]
set apb_scan_out [get_ports {scan_out[68]}]
set dfi_scan_in [delete_from_list $dfi_scan_in $apb_scan_in]
set dfi_scan_out [delete_from_list $dfi_scan_out $apb_scan_out]
set_input_delay {*}$dfi -max [expr {0.45 * $dfi_period}] [concat [get_ports scan_en] $dfi_scan_in]
set_input_delay {*}$dfi -min 0 [concat [get_ports scan_en] $dfi_scan_in]
set_output_delay {*}$dfi -max [expr {0.45 * $dfi_period}] $dfi_scan_out
set_output_delay {*}$dfi -min 0 $dfi_scan_out
set_input_delay {*}$apb -max [expr {0.45 * $apb_period}] $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max [expr {0.45 * $apb_period}] $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# asynchronous resets
# Each reset pin is asynchronous to its clock and enters only its reset synchronizer. Its arrival is
# bounded to one period of that clock, without clock latency, and it has no hold check. The zero
# input delay gives the bound a launching clock, which the timer needs to see the path as constrained.
set_input_delay 0 -clock clk_dfi [get_ports rst_dfi_n]
set_input_delay 0 -clock clk_apb [get_ports rst_apb_n]
set_max_delay $dfi_period -ignore_clock_latency -from [get_ports rst_dfi_n]
set_false_path -hold -from [get_ports rst_dfi_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# crossings
# clk_apb and clk_dfi are asynchronous, and every path between them goes through a handshake or a
# synchronizer, without clock latency and without a hold check. Into clk_dfi a path is bounded to
# one clk_dfi period, because the register block takes the held request data one clk_dfi edge after
# the first synchronizer stage can see the request. Into clk_apb it is bounded to one clk_apb period,
# because the APB interface takes the held answer one clk_apb edge after the first synchronizer stage
# can see the acknowledge. That lets the answer cross the band as the 10 ns APB segment.
set_max_delay $dfi_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_dfi]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_dfi]
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk_dfi] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_dfi] -to [get_clocks clk_apb]
