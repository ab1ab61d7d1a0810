set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(PNR_STEPS)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# START OF THE CHANGE
proc instance_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $table
}

proc wire_table {block} {
  set table [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    set path {}
    if {$wire ne "NULL"} {
      set count [$wire count]
      for {set index 0} {$index < $count} {incr index} {
        lappend path [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set table [$net getName] $path
  }
  return $table
}

# Stops on any instance that was added, removed, moved, turned, resized or had its status changed.
proc compare_instances {block start when} {
  set now [instance_table $block]
  set differences {}
  dict for {name fields} $start {
    if {![dict exists $now $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $now $name] ne $fields} {
      lappend differences "$name was {$fields}, is {[dict get $now $name]}"
    }
  }
  dict for {name fields} $now {
    if {![dict exists $start $name]} {
      lappend differences "$name added {$fields}"
    }
  }
  foreach line [lrange $differences 0 19] {
    puts "metal_eco: $line"
  }
  if {[llength $differences]} {
    set count [llength $differences]
    error "metal_eco: $count [expr {$count == 1 ? "instance differs" : "instances differ"}] from the start $when, and a metal-only change may add, remove, move or resize none"
  }
  puts "metal_eco: [dict size $now] instances as at the start $when"
}

set start_instances [instance_table $block]
set start_wires [wire_table $block]
set start_wiring_faults [wiring_faults]

# EDIT LIST
# The list only names its edits here. They are made after the start's timing is read.
set edits {}
proc metal_net {name} {
  lappend ::edits [list net $name]
}
proc metal_connect {inst pin net} {
  lappend ::edits [list connect $inst $pin $net]
}
proc metal_disconnect {inst pin} {
  lappend ::edits [list disconnect $inst $pin]
}
# The first candidate of make metal-candidates, nearest first, whose spare is of the kind asked for and
# whose load keeps the slack asked for, as {spare net driver_pin load_pin}
proc metal_candidate {kind setup hold} {
  set handle [open $::env(METAL_CANDIDATES)]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line [lrange $lines 2 end] {
    if {[llength $line] != 8} {
      continue
    }
    lassign $line span spare place net driver load slack_setup slack_hold
    if {[string match *_$kind $spare] && $slack_setup >= $setup && $slack_hold >= $hold} {
      return [list $spare $net $driver $load]
    }
  }
  error "metal_eco: no candidate in $::env(METAL_CANDIDATES) with a $kind spare, $setup ps of setup and $hold ps of hold"
}

proc split_pin {pin} {
  set cut [string last / $pin]
  return [list [string range $pin 0 [expr {$cut - 1}]] [string range $pin [expr {$cut + 1}] end]]
}

source $::env(METAL_EDITS_FILE)
if {![llength $edits]} {
  error "metal_eco: no edits in $::env(METAL_EDITS_FILE)"
}
puts "metal_eco: [llength $edits] edits in $::env(METAL_EDITS_FILE)"
compare_instances $block $start_instances "after reading the edit list"

proc edit_iterm {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
    error "metal_eco: $inst_name has no signal pin $pin_name"
  }
  return $iterm
}

set touched_pins {}
foreach edit $edits {
  if {[lindex $edit 0] in {connect disconnect}} {
    lappend touched_pins "[lindex $edit 1]/[lindex $edit 2]"
  }
}
set touched_pins [lsort -unique $touched_pins]

# TIMING AT THE START
proc pin_slack {pin_name side corner} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    return ""
  }
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -through $pin -format end \
    -group_path_count 1]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc touched_slack {pins corners} {
  set table [dict create]
  foreach pin $pins {
    foreach corner $corners {
      foreach side {max min} {
        dict set table $pin $side $corner [pin_slack $pin $side $corner]
      }
    }
  }
  return $table
}

extract_for_timing $platform_dir/$extraction_rules
report_corners $reports/metal_start_timing.rpt $corners metal_start
set start_slack [touched_slack $touched_pins $corners]

# EDITS
# Spare cells and their tie nets are dont_touch, which forbids any connection change, so the flag is
# lifted for each edit and put back before routing.
begin_edit_session
set touched_nets {}
set lifted {}
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::lifted $object
  }
}

foreach edit $edits {
  lassign $edit kind first second third
  switch $kind {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal_eco: net $first exists already"
      }
      odb::dbNet_create $block $first
      lappend touched_nets $first
    }
    disconnect - connect {
      set iterm [edit_iterm $block $first $second]
      lift_dont_touch [$iterm getInst]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lift_dont_touch $old
        lappend touched_nets [$old getName]
        $iterm disconnect
      }
      if {$kind eq "connect"} {
        set net [$block findNet $third]
        if {$net eq "NULL"} {
          error "metal_eco: no net $third for $first/$second"
        }
        lift_dont_touch $net
        $iterm connect $net
        lappend touched_nets $third
      }
      puts "metal_eco: $kind $first/$second[expr {$old ne "NULL" ? " from [$old getName]" : ""}][expr {$kind eq "connect" ? " to $third" : ""}]"
    }
    default {
      error "metal_eco: unknown edit '$edit'"
    }
  }
}
foreach object $lifted {
  $object setDoNotTouch 1
}
set touched_nets [lsort -unique $touched_nets]
compare_instances $block $start_instances "after the edits"

# ROUTING
# Each touched net loses its old wires, which would otherwise still reach the pins that left it. Every
# instance is held fixed for the session, so that the router places nothing and keeps the fillers.
foreach name $touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED UNPLACED SUGGESTED}} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set result [route_edits $route_end_iteration $platform_dir/$extraction_rules]
puts "metal_eco: edits routed, $result"
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}

# CHECKS
check_route_markers $reports/metal_drc.rpt
set drc_file [open $reports/metal_drc.rpt]
set violations [router_violations [read $drc_file]]
close $drc_file
if {$violations > 0} {
  set violations [mend_route_markers]
}
if {$violations > 0} {
  error "metal_eco: $violations router violations after the edits"
}
puts "metal_eco: 0 router violations after the edits"

foreach name $touched_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal_eco: touched net $name has pins but no wire"
  }
}
set wiring_faults [wiring_faults]
if {$wiring_faults > $start_wiring_faults} {
  error "metal_eco: $wiring_faults wiring faults against $start_wiring_faults at the start"
}

# The router also moves wires of nets that the edits did not touch, so every net's wiring is compared.
set end_wires [wire_table $block]
set rerouted {}
dict for {name path} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $path} {
    lappend rerouted $name
  }
}
set others 0
foreach name $rerouted {
  if {$name ni $touched_nets} {
    incr others
  }
}
set handle [open $reports/metal_rerouted.rpt w]
puts $handle "touched nets: [llength $touched_nets]"
foreach name $touched_nets {
  puts $handle "  $name"
}
puts $handle "nets rerouted: [llength $rerouted], of which $others untouched"
foreach name $rerouted {
  puts $handle "  $name"
}
close $handle
puts "metal_eco: [llength $touched_nets] nets touched, [llength $rerouted] nets rerouted ($others untouched)"
set handle [open $reports/metal_touched_nets.txt w]
puts $handle [join $touched_nets "\n"]
close $handle

# TIMING OF THE CHANGE
extract_for_timing $platform_dir/$extraction_rules
report_corners $reports/metal_timing.rpt $corners metal
set end_slack [touched_slack $touched_pins $corners]
set handle [open $reports/metal_touched_paths.rpt w]
puts $handle [format "%-60s %-4s %-6s %10s %10s" pin side corner start end]
foreach pin $touched_pins {
  foreach corner $corners {
    foreach side {max min} {
      set before [dict get $start_slack $pin $side $corner]
      set after [dict get $end_slack $pin $side $corner]
      puts $handle [format "%-60s %-4s %-6s %10s %10s" $pin $side $corner \
        [expr {$before eq "" ? "-" : $before}] [expr {$after eq "" ? "-" : $after}]]
    }
  }
}
close $handle

# No repair follows, so a touched path must stay within the routed repair's margins or no worse than it was.
foreach {side margin corner} [list max $eco_setup_margin($level) slow min $eco_hold_margin($level) fast] {
  foreach pin $touched_pins {
    set before [dict get $start_slack $pin $side $corner]
    set after [dict get $end_slack $pin $side $corner]
    if {$after eq ""} {
      continue
    }
    puts "metal_eco: $pin $side slack at $corner [expr {$before eq "" ? "none" : $before}] to $after ps"
    if {$after < $margin && ($before eq "" || $after < $before)} {
      error "metal_eco: $pin misses the $side margin of $margin ps at $corner ($after ps)"
    }
  }
}

compare_instances $block $start_instances "before writing"
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
