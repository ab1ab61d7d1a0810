# Layout steps that use the router's own commands and options; the scripts in flow/ call these by name.

# CLOCK TREE
# The tree builder spends skew on timing unless a bound is given.
proc build_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# EXTRACTION
# The timer takes the extracted wires directly, with no SPEF in between.
proc extract_for_timing {extraction_rules} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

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
# Writes the router's violations in the layout as it stands to the report, routing nothing.
proc check_route_markers {report_file} {
  detailed_route -check_only -output_drc $report_file
}

# Mends what the router left and returns the count that remains.
proc mend_route_markers {} {
  return [finish_route]
}

# EDITS ON A ROUTED LAYOUT
# The first call opens the session before the netlist changes, and the second places the changed cells,
# clearing fillers only where they need room, and routes and extracts the changed nets.
proc begin_edit_session {} {
  follow_edits
}

proc route_edits {route_end_iteration extraction_rules} {
  return [follow_edits -detailed -route_args [list -droute_end_iter $route_end_iteration] \
    -extract_args [list -ext_model_file $extraction_rules]]
}

# WIRING CHECK
# Opens, dead ends, rings and joints in the wiring by metal alone; returns their count.
proc wiring_faults {} {
  return [check_wiring]
}
