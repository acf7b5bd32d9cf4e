# design
set design rdp_subch
set netlist build/rdp_subch/synth/result/rdp_subch.v
set sdc constraints/rdp_subch.func.sdc
set macro_masters {fakeram7_64x256}
set block_views {}

# floorplan
# The core stays at the size derived from the frozen RTL (Specification, Outline), which the
# floorplan check holds to 52% starting utilization.
set utilization 0.52
set aspect_ratio 2.3
set core_margin 1.08
set core_size {211.194 91.800}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro placement
# The north band holds the DFI output registers under their pins. The strip at each pin edge
# is kept free during placement, so that the hold buffers of every macro input fit there after
# the clock tree.
set macro_halo 1.08
set north_band 6.0
set hold_strip_width 2.16
set hold_buffer BUFx2_ASAP7_75t_R

# pins
set centre_pin clk_dfi
set nibbles 10
set pin_layer M5
set pin_corner_space 2.0

# power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 2.7 0.300}
set m6_strap {0.288 0.096 5.4 0.513}

# placement
set min_routing_layer M2
set max_routing_layer M6
set place_density 0.62
set scan_chains {clk_dfi 8 0}
set scan_enable scan_en
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32
set band_utilization_limit 60

# clock tree
# Clock wires are estimated as M5, where the tree runs, instead of the platform's mean of all layers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_layer M4
set macro_clock_pin clk
# A macro's leaf keeps its registers besides the macro's 25 fF clock pin. With BUFx12, a leaf of 57
# registers and a macro in release 1.6's first partition read 63 ps at TT at its far registers.
set macro_leaf_buffer BUFx16f_ASAP7_75t_L

# The skew and slew limits are options of the router's own tree builder, which the hook file
# passes in clock_tree_options.
set clock_max_skew 30
set clock_max_slew 55
set clock_tree_options {}

# repair
set setup_margin 10
set hold_margin 10

# routing
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# reports
set report_paths 10
set port_buffer BUFx3_ASAP7_75t_L
