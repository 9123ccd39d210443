# Clock tree bounds

# Bound the tree builder's skew and slew in its own options
set tree_args [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]

# Keep clock nets to a range of routing layers, which the router and repairs keep to
proc keep_clock_layers {nets layers} {
    set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
}
