source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $layer_adjustment
# The platform prices clock wires at 51 ohm/um, while the tree will run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# FIRST PLACEMENT
global_placement -density $place_density($level)

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARES
source $::env(FLOW_DIR)/spares.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -routability_driven -density $place_density($level)

# LEVEL STEPS
set level_steps $::env(FLOW_DIR)/$level/place.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement
if {[info procs check_held_registers] ne ""} {
  check_held_registers
}

# REPORTS
set report $::env(BUILD_DIR)/reports/place_timing.rpt
estimate_parasitics -placement
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $report a]
puts $summary "slvt share: $slvt of $cells cells ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
close $summary
puts "slvt share: $slvt of $cells cells"

# SUPPLIES
# Scan flops swapped in and cells added by repair join the grid only here.
global_connect

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
