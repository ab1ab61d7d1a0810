# TEST MODE AND PORT BUFFERS
# The flow holds test_mode at 0, so no repair buffers its net to both synchronizers and the six partitions,
# and setup repair takes out port buffers and can leave a port on logic (apb_rst_n in one build). Each
# input that meets more than one buffer gets one of its own, kept from later repairs, and each partition's
# test_mode pin a buffer beside it. The net's slew is then repaired with the case analysis lifted.
unset_case_analysis [get_ports test_mode]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] in $port_buffer_exempt} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_buffer]
}
puts "port buffers: [llength $port_buffers] inputs took a buffer of their own"

foreach partition $partition_instances {
  set pin [get_pins $partition/test_mode]
  set box [[$block findInst $partition] getBBox]
  set iterm [[$block findInst $partition] findITerm test_mode]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $port_buffer_cell -load_pins $pin -buffer_name test_mode_buffer \
    -location [list [expr {double($x) / [$block getDefUnits]}] \
      [expr {double([$box yMax]) / [$block getDefUnits] + $test_mode_buffer_offset}]]
}
repair_design
set_case_analysis 0 [get_ports test_mode]
foreach inst $port_buffers {
  set_dont_touch $inst
}
detailed_placement
check_placement

source $::env(FLOW_DIR)/$level/backend/clocks.tcl
report_partition_clocks $::env(BUILD_DIR)/reports/cts_clocks.rpt $corners cts
