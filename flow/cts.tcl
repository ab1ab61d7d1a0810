set corners {slow fast}
source $::env(FLOW_DIR)/load_corners.tcl
source $::env(FLOW_DIR)/report_corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
# The platform prices clock wires at 51 ohm/um, while the tree will run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well before the
# registers that talk to them. Their clock pins come off the net here and join the register tree below.
set macro_clock_terms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      lappend macro_clock_terms $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_terms] macro clock pins taken off the clock net"

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Leaf nets of the register tree are those reached from the clock port through buffers alone, so that no
# register file hangs behind a clock gate.
set leaf_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[string match *DF* $master_name]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaf_nets $net
  }
}
if {[llength $leaf_nets] == 0} {
  error "no register leaf on the clock tree"
}

foreach iterm $macro_clock_terms {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
    }
  }
  $iterm connect $nearest
  puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$nearest getName], [format %.1f [expr {double($nearest_distance) / [$block getDefUnits]}]] um from its driver"
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners $::env(BUILD_DIR)/reports/cts_tree.rpt $corners tree

# REPAIR
set macro_clock_pin_names {}
foreach iterm $macro_clock_terms {
  lappend macro_clock_pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pin_names]
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
# The register files lose the repair's extra hold uncertainty, so that the report shows what sign-off will.
unset_clock_uncertainty -hold [get_pins $macro_clock_pin_names]
report_corners $::env(BUILD_DIR)/reports/cts_timing.rpt $corners cts
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD_DIR)/reports/cts_timing.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
