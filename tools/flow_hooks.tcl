# The tree builder spends skew on timing unless a limit bounds it.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# The router buffers nets into hardened blocks and over them against crosstalk, which no limit asks
# for and sign-off does not time, so those cures are off.
set_signoff_parts -noise_cures 0

# a net's routing layers, which repairs and the router keep to and new buffers take over
proc route_nets_on_layers {layers nets} {
    if {[llength $nets] > 0} {
        set_net_routing -layers $layers [get_nets $nets]
    }
}

# setup repair that changes the cells of failing paths alone
set failing_path_repair -few_cells

