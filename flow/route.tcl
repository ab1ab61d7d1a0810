set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(PNR_STEPS)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
set_propagated_clock [all_clocks]

# LEVEL STEPS
set level_steps $::env(FLOW_DIR)/$level/backend/route.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

# GLOBAL ROUTE
# Without -allow_congestion the step stops with an error on any overflow. It runs on one thread, because two
# runs on four threads from the same database once gave different routes (-55 and +8 ps of setup after it).
set_thread_count 1
global_route -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
set_thread_count $thread_count

# The congestion report lists the gcell edges over their adjusted capacity, which still have free tracks.
set congestion_file [open $::env(BUILD_DIR)/reports/congestion.rpt]
lassign [congestion_summary [read $congestion_file]] congested_edges excess_tracks
close $congestion_file
puts "route: global route without overflow, $congested_edges gcell edges over the adjusted capacity by $excess_tracks tracks"
estimate_parasitics -global_routing
report_corners $::env(BUILD_DIR)/reports/global_route_timing.rpt $corners global_route

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
# The check runs after fill, so that the count includes the fill cells' rails.
check_route_markers $::env(BUILD_DIR)/reports/route_drc_filled.rpt
set drc_file [open $::env(BUILD_DIR)/reports/route_drc_filled.rpt]
set violations [router_violations [read $drc_file]]
close $drc_file
puts "route: $violations router violations after fill"

# Every row must be filled from end to end, as the kit's rule deck wants.
set gaps [block_rows_with_gaps $block]
if {$gaps > 0} {
  error "fill: $gaps row heights with empty sites or overlaps"
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
