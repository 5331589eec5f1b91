# Layout hooks: the steps for which laypnr has commands or options of its own
# flow/settings.tcl sources this file when LAYOUT_HOOKS names it, as tools.mk does for every layout stage.
# The flow's scripts call these procedures by their own names and keep to OpenROAD's commands elsewhere.

# Clock trees on the sinks as they stand. -max_skew bounds the skew that the tree builder may spend on
# timing; -no_inverters and -no_gate_clones keep every clock mux and gate single and the polarity as drawn.
proc build_clock_trees {buffers root_buffer max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew \
        -no_inverters -no_gate_clones -apply_ndr full
}

# Routing layers for single nets, which global and detailed routing then keep to
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repair on the routed block: each round repairs on extracted parasitics, routes the changed nets again and
# extracts anew, and a round that loses is undone; four rounds at most. Rerouting late nets on faster layers
# first (the command's default) had cost 40 ps of setup in one run, so -skip_layers leaves it out.
# With all_gains, a round is routed for any gain (-all_gains), where the default stops a narrow miss once a
# round gains too little.
proc repair_routed {setup_margin hold_margin extract_args route_args {gains needed}} {
    set options {}
    if {$gains eq "all_gains"} { lappend options -all_gains }
    repair_routed_timing -rounds 4 -skip_layers -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args {*}$options
}
