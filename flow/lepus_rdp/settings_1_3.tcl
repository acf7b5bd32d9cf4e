# scan
# The clk_apb chain spans the die, so it is stitched in strips instead of across its width. The
# DFI command capture registers, clocked early, follow one another in their chain.
set scan_strip_width 20.0
set scan_groups {{\.u_decode\.(select|enable)_in\[}}

# The scan-enable tree halves its loads until a group is small enough, so a fanout of 32 gave 128
# groups of about 20 for the top's 2,526 loads. A fanout of 48 gives 64 groups of about 40, each
# driven by a BUFx6f.
set scan_enable_fanout 48
set scan_enable_buffer BUFx6f_ASAP7_75t_R

# long nets
# The band's broadcast nets (APB inputs to all eight subchannels) run the length of the die and
# take M6, where a repeater reaches about twice as far as on M2 and M3 for the same slew. The other
# long nets take M4 to M7 and are planned with M4's values, since M6 has too few tracks in the band
# for all of them.
set broadcast_net_span 600.0
set broadcast_net_loads 6
set broadcast_net_layers M6-M7
set broadcast_net_estimate_layer M6
set long_net_span 150.0
set long_net_layers M4-M7
set long_net_estimate_layer M4
# The long-net repairs take BUFx6f and stronger, since the wire rather than a weak driver should
# set a repeater's reach on these layers. With BUFx2 and BUFx3 allowed, release 1.5's top left
# many nets just inside their slew limits, and the repair after global routing buffered 450 of
# them again (record Release 1.6).
set long_net_least_buffer 6

# spare cells
# One group near each subchannel's decoder and register block and two beside the APB interface,
# inputs tied low, outputs open, placed and fixed ahead of placement. They take the row at 30% of
# the band's height, clear of the trunk's row: on T18i to T18l the group of subchannel 5 stood under
# a trunk repeater in the band's middle row, and the repeater's output, cut into pieces around the
# group's pins, reached the next trunk buffer with 66 to 69 ps at the slow corner.
set spare_cells {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
    SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_interface_offset 40.0
set spare_row_height 0.3

# placement
set timing_driven_placement 0

# clock tree
# M6 draws only the widths of its table (0.032, 0.16 um and wider), so the trunk takes 0.16 um
# with the 72 nm spacing of wide wires instead of twice the least width. The wider wire has about
# twice the capacitance, so the trunk buffers are BUFx24, and the last level of the trunk gets a
# repeater on each side, so that no trunk buffer drives more than one tap's pair of inputs. The tap
# inputs of T18g read 64 to 72 ps at the slow corner without them.
set clock_buffers_in_regions 1
set trunk_rule {-width {M6 0.16} -spacing {M6 0.072}}
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_tap_repeats 1
# The trunk keeps to M6, with M5 for its drops. Left to the router, one segment of release 1.5's
# first top ran 58 um on M4 beside the band's long nets and reached the next trunk buffer with
# 55.6 ps at TT.
set trunk_layers M5-M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set limit_clock_transition 1

# The clk_apb tree spans the die from one root. Its root buffer stands at the port, its buffers
# are BUFx16f, and its branches longer than apb_long_branch get a repeater halfway, once the tree
# buffers stand in their regions. On T18g three of its branches of about 210 um read up to 96 ps at
# the slow corner, on T18j one still read 107 ps with a BUFx24 driving it, and on T18m a BUFx4 on a
# branch of 112 um gave 72 ps.
set apb_long_branch 100.0
set apb_repeater BUFx16f_ASAP7_75t_L

# The partitions are balanced 12 ps ahead of the top's registers, which gives their input pins
# back the hold that the early DFI capture registers take from the mean arrival.
set partition_clock_lead 12

# DFI command capture registers
# They are clocked ahead of the balance target by dfi_input_lead (slow corner, midway between early
# and late), from a leaf of their own at their tap's input.
set dfi_input_ports {^dfi_rddata_(en|cs)\[}
set dfi_input_leaf_buffer BUFx12_ASAP7_75t_L
set dfi_input_lead 85
# One delay buffer in front of a capture leaf adds about 32 ps at the slow corner. Added whenever
# the registers were 8 ps short, it put those of release 1.6's first top 21 ps past their target,
# and the DFI command inputs took 583 hold buffers where 209 do now.
set dfi_input_step 32

# repair
# Hold is padded only below -20 ps on the placement's and global routes' estimates, and to the
# ECO's 8 ps on extracted wires. On T18i the estimates padded the DFI command inputs to a median
# of 33 ps at the fast corner once extracted, against an aim of 3 ps. Setup repair on the top runs
# only where a path misses its margin, and then changes the cells of the failing paths alone. On
# T18f and T18i the repair resized and rebuffered the whole band for area and slack, 800 to 900
# buffers more, most of them on long nets that were already planned.
set setup_repair_when_missed 1
set hold_margin -20

# Sign-off read T18n's setup 43.6 ps at SS on a decoder path that the flow left at its margin of
# 10 ps, and hold at FF 0.5 ps on DFI command inputs that the ECO had padded to 8 ps, because
# sign-off picks its reference register on its own extraction. The top therefore repairs setup to
# 70 ps, and pads hold on extracted wires to 8 ps and on paths from the input ports to 20 ps. T18o,
# padded to 14 ps everywhere, took 206 hold buffers on scan hops that sign-off read as the flow
# did, and still read 3.8 ps on a partition's scan input.
set setup_margin 70
set eco_port_hold_margin 20

# The faster corners' hold chains are bounded by each endpoint's setup slack at the slow corner,
# which the slow corner's stage writes. Judged at its own corner, a chain in front of a decoder
# register took 56 ps of setup that only the slow corner lacked (trials T18q and T18r, record Top
# layout of release 1.3).
set eco_slow_setup 1
