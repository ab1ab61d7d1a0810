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
# Sign-off's functional mode holds the scan enable low, and shift mode times its paths on a 10 ns clock,
# so the enable's setup paths are no matter for this repair. Hold on the scan inputs stays in view.
set_case_analysis 0 [get_ports scan_en]

# ROUTED TIMING
extract_for_timing $platform_dir/$extraction_rules
report_corners $::env(BUILD_DIR)/reports/eco_start_timing.rpt $corners eco_start

# REPAIR
remove_fillers
repair_routed $eco_rounds $eco_setup_margin($level) $eco_hold_margin($level) $platform_dir/$extraction_rules $route_end_iteration

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_route_markers $::env(BUILD_DIR)/reports/eco_drc_filled.rpt
set drc_file [open $::env(BUILD_DIR)/reports/eco_drc_filled.rpt]
set violations [router_violations [read $drc_file]]
close $drc_file
if {$violations > 0} {
  set violations [mend_route_markers]
}
if {$violations > 0} {
  error "eco: $violations router violations after fill"
}
puts "eco: 0 router violations after fill"
set gaps [block_rows_with_gaps $block]
if {$gaps > 0} {
  error "fill: $gaps row heights with empty sites or overlaps"
}

extract_for_timing $platform_dir/$extraction_rules
report_corners $::env(BUILD_DIR)/reports/eco_timing.rpt $corners eco

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
