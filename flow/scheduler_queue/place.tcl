# WAKE FAN-OUT
# Each wake input reaches about 200 compare pins over the whole entry array, in both polarities. Synthesis
# leaves a chain of inverters on it, and repair stretched that into chains of small buffers, which took
# 270 ps of the 666 ps that the wake path has. Here each input gets a planned tree instead: a root buffer at
# its pin drives one leaf per cluster of compare pins, a buffer for the true pins and an inverter for the
# complemented ones, each placed at its cluster's centre. The tree's nets are left alone by repair.
set dbu [$block getDefUnits]
set db [ord::get_db]

# Follows buffers and inverters from a net to the logic that it feeds, and returns the pins with their
# polarity, 0 for the net's own and 1 for its complement. The buffers and inverters passed go into
# the list named by removed.
proc wake_loads {net parity removed} {
  upvar $removed gone
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      lappend gone $inst
      set next [[$inst findITerm Y] getNet]
      set next_parity [expr {$kind eq "INV" ? 1 - $parity : $parity}]
      lappend loads {*}[wake_loads $next $next_parity gone]
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

# Splits points {x y} into count clusters by a few rounds of k-means, started from points spread along y.
# Returns the member indices of each cluster that is not empty.
proc wake_clusters {points count} {
  set order [lsort -real -index 1 [lmap point $points index [lsearch -all $points *] { list $index {*}$point }]]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set pick [lindex $order [expr {int(($k + 0.5) * [llength $order] / $count)}]]
    lappend centres [lrange $pick 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points index [lsearch -all $points *] {
      lassign $point x y
      set best 0
      set best_distance Inf
      foreach centre $centres k [lsearch -all $centres *] {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
    }
    set centres [lmap group $members centre $centres {
      if {[llength $group] == 0} {
        set centre
      } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach index $group {
          set sum_x [expr {$sum_x + [lindex $points $index 0]}]
          set sum_y [expr {$sum_y + [lindex $points $index 1]}]
        }
        list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      }
    }]
  }
  return [lmap group $members { if {[llength $group]} { set group } else { continue } }]
}

proc wake_cell {db block master_name name x y} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "wake fan-out: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set wake_cells 0
set wake_trees 0
set wake_nets {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match $wake_tree_ports $port]} {
    continue
  }
  set port_net [$bterm getNet]
  set removed {}
  set loads [wake_loads $port_net 0 removed]

  # Synthesis's buffers and inverters go, and their nets with them.
  foreach inst $removed {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  # Root at the pin
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  set name [string map {[ _ ] {}} $port]
  set root [wake_cell $db $block $wake_root_buffer wake_root_$name $root_x $root_y]
  set trunk [odb::dbNet_create $block wake_trunk_$name]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $trunk
  lappend wake_nets [$port_net getName] [$trunk getName]
  incr wake_cells

  # Leaves by polarity
  foreach parity {0 1} master [list $wake_leaf_buffer $wake_leaf_inverter] kind {true complement} {
    set pins {}
    set points {}
    foreach load $loads {
      lassign $load iterm load_parity
      if {$load_parity == $parity} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins $iterm
        lappend points [list $x $y]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set count [expr {int(ceil(double([llength $pins]) / $wake_leaf_loads))}]
    set leaf_index 0
    foreach group [wake_clusters $points $count] {
      set sum_x 0.0
      set sum_y 0.0
      foreach index $group {
        set sum_x [expr {$sum_x + [lindex $points $index 0]}]
        set sum_y [expr {$sum_y + [lindex $points $index 1]}]
      }
      # Instances and nets take different names, since a netlist cannot hold a cell and a wire of one name.
      set leaf [wake_cell $db $block $master wake_leaf_${kind}_${name}_$leaf_index \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set leaf_net [odb::dbNet_create $block wake_${kind}_${name}_$leaf_index]
      [$leaf findITerm A] connect $trunk
      [$leaf findITerm Y] connect $leaf_net
      foreach index $group {
        set iterm [lindex $pins $index]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      lappend wake_nets [$leaf_net getName]
      incr leaf_index
      incr wake_cells
    }
  }
  incr wake_trees
}
if {$wake_trees == 0} {
  error "wake fan-out: no port matches $wake_tree_ports"
}
set_dont_touch $wake_nets
puts "wake fan-out: $wake_trees inputs, $wake_cells tree cells"
detailed_placement
