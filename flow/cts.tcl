set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(PNR_STEPS)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer($level) $route_layer_adjustment
# The platform prices clock wires at 51 ohm/um, while the tree will run on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its pin sees one known cell.
buffer_ports
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the payload and record memories on a macro tree of their own, clocked well
# before the registers that talk to them. Their clock pins come off the net here and join the register
# tree below.
set macro_clock_terms {}
set macro_clock_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name $macro_clock_pins {
      set iterm [$inst findITerm $pin_name]
      # The partitions at the top are blocks without these pins. Their clock pins stay on the tree as sinks,
      # balanced with the insertion delay of their timing view.
      if {$iterm eq "NULL"} {
        continue
      }
      lappend macro_clock_terms $iterm
      dict lappend macro_clock_groups [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_terms] macro clock pins taken off the clock net"


# CLOCK TREE
build_clock_tree $cts_buffers $cts_root_buffer $cts_max_skew

# Leaf nets of the register tree are those reached from the clock port through buffers alone, so that no
# memory macro hangs behind a clock gate.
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

# Each payload and record memory macro gets a clock buffer of its own beside the leaf buffer nearest to
# it, fed from the same net. Its clock pins load 25 fF each, which would slow the edges of a shared
# leaf's registers.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_count 0
dict for {inst_name pins} $macro_clock_groups {
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      }
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_count]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block clknet_macro_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  puts "clock tree: $inst_name on clkbuf_macro_$macro_count, fed from [$feed getName] beside [$nearest getName]"
  incr macro_count
}
detailed_placement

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
if {[llength $macro_clock_pin_names] > 0} {
  set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins $macro_clock_pin_names]
}
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
# The memory macros lose the repair's extra hold uncertainty, so that the report shows what sign-off will.
if {[llength $macro_clock_pin_names] > 0} {
  unset_clock_uncertainty -hold [get_pins $macro_clock_pin_names]
}
report_corners $::env(BUILD_DIR)/reports/cts_timing.rpt $corners cts
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD_DIR)/reports/cts_timing.rpt

# LEVEL STEPS
set level_steps $::env(FLOW_DIR)/$level/backend/cts.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
