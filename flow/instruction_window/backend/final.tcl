source $::env(FLOW_DIR)/$level/backend/clocks.tcl
report_partition_clocks $::env(BUILD_DIR)/reports/final_clocks.rpt $corners final
