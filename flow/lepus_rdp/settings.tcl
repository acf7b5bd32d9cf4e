# design
set design lepus_rdp
set netlist build/lepus_rdp/synth/result/lepus_rdp.v
set sdc constraints/lepus_rdp.func.sdc
set macro_masters {}
set block_views {rdp_subch build/rdp_subch/views}

# floorplan
# Partition origins fall on a 0.432 um grid, where sites (0.054 um) and M5 tracks (0.048 um) meet,
# so that the partitions' pins stand on the top's tracks.
set partitions 8
set channel_width 10.0
set band_height 20.0
set side_margin 1.0
set top_margin 1.08
set placement_grid 0.432
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# partition placement
set macro_halo 1.08

# port strip
# Every port that meets a partition pin gets a buffer of its own next to the port. Under the
# partitions they stand in a strip of rows along the south edge, and the partitions start
# port_strip_height above it, on the 2.16 um grid where rows and the placement grid meet. The
# gap above the rows holds the strip's M6 supply pair.
set port_strip_rows 5
set port_strip_height 4.32
set partition_port_buffer BUFx2_ASAP7_75t_R

# unit regions
# Registers of subchannel k (decoder, register block, handshake) are kept in a box of the band
# centred over partition k, and those of the APB interface at the centre. Cells outside every
# box may not enter one, so the boxes leave the rest of the band to the logic between them.
set unit_pattern {subch\[%d\].*}
set unit_width 60.0
set interface_pattern {u_apb_if.*}
set interface_width 60.0
set unit_logic_fanout 16

# pins
set centre_pin clk_dfi
set pin_layer M5
set pin_corner_space 2.0

# power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
# The first M6 pair runs in the gap between the port strip's rows and the partitions' halo, where
# it crosses the whole die, so the strip's cells reach M7 through it.
set m6_strap {0.288 0.096 5.4 1.5}
# Sign-off takes each partition's current in on its 17 M6 straps per net at the partition's centre
# line, so the M6 piece from there to the next M7 strap and the M8 run to the bump's M9 strap set
# the top's drop. M7 every 2.7 um and M8 every 7.2 um at the layer's widest (2 um) keep it near
# 1.3% (Specification, Power grid).
set m7_strap {0.544 0.128 2.7 1.0}
set m8_strap {2.0 1.6 7.2 2.0}
set m9_strap {1.6 23.4 50.0 10.0}
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# placement
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.60
set scan_chains {clk_dfi 4 64 clk_apb 1 68}
set asynchronous_inputs {rst_dfi_n rst_apb_n}
set scan_enable scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
set band_utilization_limit 60

# clock tree
# The clk_dfi trunk is built by the flow, and the tree builder only grows the trees below its taps.
set trunk_clock clk_dfi
set trunk_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set trunk_tap_repeats 0
set trunk_tap_rise 0.27
set apb_clock clk_apb
set clock_pin_slew 20
set trunk_rule {-width *2 -spacing *2}

# Each tap is balanced to the partition's clock latency with single delay buffers, until it is
# within half of balance_buffer_delay of the target. One buffer adds about 33 ps at the slow
# corner, so a tap may stop up to that much past the target.
set balance_buffer BUFx4_ASAP7_75t_R
set balance_buffer_delay 16
set balance_buffer_limit 16
set partition_clock_lead 0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set clock_max_skew 30
set clock_max_slew 55
set clock_tree_options {}

# repair
set hold_buffer BUFx2_ASAP7_75t_R
set setup_margin 10
set hold_margin 10

# hold padding
# A hold buffer adds about 11 ps at FF and costs about 30 ps of setup at SS. Stages that route
# re-time on the wires they have, so padding re-estimates only where placement gives the wires.
set hold_padding 1
set hold_padding_rounds 4
set hold_buffer_step 11
set hold_buffer_setup_cost 30
set hold_buffer_chain 8
set padding_parasitics -placement

# hold ECO
# Sign-off picks the port budgets' reference register again on its own extraction, and on T11 its
# reference stood up to 10 ps off the flow's, so the routed top is padded to 8 ps at each corner.
set eco_hold_margin 8

# routing
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# reports
set report_paths 10
set port_buffer BUFx3_ASAP7_75t_L

# Release 1.3 lays the top out again with the changes of its own settings file. Releases 1.1 and
# 1.2 keep the layout above (TOP_LAYOUT=1.1).
if {![info exists ::env(TOP_LAYOUT)] || $::env(TOP_LAYOUT) ne "1.1"} {
    source flow/lepus_rdp/settings_1_3.tcl
}
