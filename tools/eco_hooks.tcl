# The router reworks nets anywhere in the die that miss their planned layers, so a metal-only
# change drops the plans for its route, and nets that it does not touch keep their wires.
proc release_net_routing {nets} {
    if {[llength $nets] > 0} {
        set_net_routing -reset [get_nets $nets]
    }
}
