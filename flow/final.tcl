set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(PNR_STEPS)
set_propagated_clock [all_clocks]
# The reports hold the scan enable low, as sign-off's modes do, so that its paths timed against the
# functional clock do not stand among the worst.
set_case_analysis 0 [get_ports scan_en]

# FINAL FILES
# They are written before extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(BUILD_DIR)/final.v

# EXTRACTED TIMING
extract_for_timing $platform_dir/$extraction_rules
report_corners $::env(BUILD_DIR)/reports/final_timing.rpt $corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD_DIR)/reports/final_timing.rpt

# LEVEL STEPS
set level_steps $::env(FLOW_DIR)/$level/backend/final.tcl
if {[file exists $level_steps]} {
  source $level_steps
}
