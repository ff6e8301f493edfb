# net layer ranges, in the layout tool's own command
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
