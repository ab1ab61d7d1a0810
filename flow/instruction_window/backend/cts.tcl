source $::env(FLOW_DIR)/$level/backend/clocks.tcl
report_partition_clocks $::env(BUILD_DIR)/reports/cts_clocks.rpt $corners cts
