# SPARE CELLS
# Clusters of spare cells for metal-only changes, placed on a plan worked out from the floorplan and fixed
# before the incremental placement, so that the placer and every repair work around them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# APB BLOCK
# The top's spare flops on the APB clock go next to the APB block as the first placement left it.
set apb_option {}
if {$spare_apb_prefix($level) ne ""} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $spare_apb_prefix($level) [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of the APB block ($spare_apb_prefix($level))"
  }
  set apb_option [list --apb [format %.3f,%.3f [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]]
}

# REGIONS
# The partition's core is one region. The top's are the band, the south strip and the five channels,
# between the partitions' halos. The band and the strip are thinner than the reach, so their clusters lie
# along one row. The channels are planned last and one cluster at a time, so that they take what the band
# and the strip leave.
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set regions {}
if {$level eq "instruction_window"} {
  set boxes {}
  foreach name $partition_instances {
    lappend boxes [[$block findInst $name] getBBox]
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set south [expr {[[lindex $boxes 0] yMin] - $halo}]
  set north [expr {[[lindex $boxes 0] yMax] + $halo}]
  lappend regions [join [list [um [$core xMin]] [um $north] [um [$core xMax]] [um [$core yMax]] row] ,]
  lappend regions [join [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um $south] row] ,]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend regions [join [list [um [expr {[$left xMax] + $halo}]] [um $south] [um [expr {[$right xMin] - $halo}]] \
      [um $north] sweep] ,]
  }
} else {
  lappend regions [join [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] ,]
}
set region_options {}
foreach region $regions {
  lappend region_options --region $region
}

# The top's east margin stays open for the placer, but no cluster fits there.
if {$level eq "instruction_window"} {
  lappend region_options --exempt [join [list [um [[lindex $boxes end] xMax]] [um [[lindex $boxes 0] yMin]] \
    [um [$core xMax]] [um [[lindex $boxes 0] yMax]]] ,]
}

# PLAN
set plan $::env(BUILD_DIR)/spare_plan.txt
set lef_options {}
foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_${spare_vt}_1x_*.lef] $::env(MACRO_LEFS)] {
  lappend lef_options --lef $lef
}
set python [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}]
puts [exec $python $::env(FLOW_DIR)/spare_plan.py --def $::env(BUILD_DIR)/floorplan.def {*}$lef_options \
  --vt $spare_vt --reach $spare_plan_reach --flop-reach $spare_plan_flop_reach --full $spare_full($level) \
  {*}$region_options {*}$apb_option --out $plan]

# INSTANCES
set spares {}
set plan_file [open $plan]
foreach line [split [read $plan_file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend spares $inst
}
close $plan_file

# TIES AND CLOCKS
# Inputs of the AND-type gates go high and all others low, so that each tie cell drives about half of
# its cluster. Flops and the clock gate hang on the clock port's net and join the tree as sinks.
set tie_high_kinds {nand2 and2 aoi22}
proc spare_tie {block group kind} {
  set name spare_${group}_[expr {$kind eq "tiehi" ? "hi" : "lo"}]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set tie [$block findInst spare_${group}_$kind]
    if {$tie eq "NULL"} {
      error "group $group has no $kind"
    }
    set net [odb::dbNet_create $block $name]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }
  return $net
}

set counts [dict create]
foreach inst $spares {
  regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind
  dict incr counts $kind
  if {$kind in {tiehi tielo}} {
    continue
  }
  set clock_port [expr {$group eq "apb" ? "apb_clk" : "clk"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      $iterm connect [[$block findBTerm $clock_port] getNet]
    } elseif {$kind in $tie_high_kinds} {
      $iterm connect [spare_tie $block $group tiehi]
    } else {
      $iterm connect [spare_tie $block $group tielo]
    }
  }
}
# Repair leaves the gates, ties and tie nets alone. The flops and the gate stay free for the tree builder.
foreach inst $spares {
  if {![regexp {_(flop[0-9]+|gate)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: [llength $spares] cells, [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }]"
