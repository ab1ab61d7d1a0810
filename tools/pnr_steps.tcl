# Layout steps that use the router's own commands; the scripts in flow/ call these by name.

# LENGTH BOUND
proc bound_net_length {net_name length} {
  set_net_routing -max_length $length [get_nets $net_name]
}

# ROUTED REPAIR
# Each round repairs on extracted wires, routes the changes and extracts again, and a round that loses is
# taken back.
proc repair_routed {rounds setup_margin hold_margin extraction_rules route_end_iteration} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -droute_end_iter $route_end_iteration]
}

# ROUTE MARKERS
# Mends what the router left and returns the count that remains.
proc mend_route_markers {} {
  return [finish_route]
}
