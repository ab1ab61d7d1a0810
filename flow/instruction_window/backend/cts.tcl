# TEST MODE
# The flow holds test_mode at 0, so no repair buffered its net to both synchronizers and the six
# partitions. Its slew is repaired here with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement

source $::env(FLOW_DIR)/$level/backend/clocks.tcl
report_partition_clocks $::env(BUILD_DIR)/reports/cts_clocks.rpt $corners cts
