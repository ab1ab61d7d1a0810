source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
set die_width $partition_die_width
set die_height $partition_die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# The record memory goes at the bottom, the two payload memories above it, all flush with the east edge
# of the core. The first one starts within a halo of the core's bottom edge, so no rows are left below it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set column {}
foreach master_name $macro_order {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend column $inst
    }
  }
}
if {[llength $column] != [llength $macros]} {
  error "macros of unplanned masters: [llength $macros] found, [llength $column] planned"
}
set y [expr {ceil($core_bottom / $placement_pitch) * $placement_pitch}]
foreach inst $column {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {floor(($core_right - $width) / $macro_x_pitch) * $macro_x_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {ceil(($y + $height + $macro_gap) / $placement_pitch) * $placement_pitch}]
}

# Rows stop a halo short of each macro. West of the halo, on the pin side, a soft blockage keeps the
# placer's cells away and leaves room for the router to reach the pins and for the hold buffers that the
# macro inputs need.
foreach inst $column {
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  set die [$block getDieArea]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
    [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {[$box yMax] + $halo}] $inst
  set pin_side [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - 2 * $halo}] [$box yMin] \
    [expr {[$box xMin] - $halo}] [$box yMax] $inst]
  $pin_side setSoft
}

# PINS
# The pins keep the places of the released footprint, so that the top and chip integration see the same
# abstract at every release. Every signal port must have a row, on its planned edge.
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scheduler_queue/pin_table.tcl
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set rows [dict create]
foreach row $released_pins {
  dict set rows [lindex $row 0] $row
}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $rows $name]} {
    lappend unplanned $name
    continue
  }
  lassign [dict get $rows $name] name layer x y width height
  if {[has_prefix $name $partition_south_prefixes]} {
    set edge_y $die_bottom
  } elseif {[has_prefix $name $partition_north_prefixes]} {
    set edge_y $die_top
  } else {
    error "port $name has no planned edge"
  }
  if {abs(abs($y - $edge_y) - $height / 2) > 0.001} {
    error "pin $name at y $y is not on its planned edge"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict unset rows $name
}
if {[llength $unplanned] > 0} {
  error "ports without a row in the pin table: [lrange $unplanned 0 19]"
}
if {[dict size $rows] > 0} {
  error "pin table rows without a port: [lrange [dict keys $rows] 0 19]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $::env(FLOW_DIR)/taps.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn_partition.tcl

# SCAN
source $::env(FLOW_DIR)/scan_swap.tcl

# OUTLINE CHECK
# The frozen outline is compared with the one that the scan-inserted cells and macros, grown by the
# measured placement repair, need at the planned utilization and aspect, so that a growth of the logic
# shows in the log.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set placed_area [expr {$cell_area * $partition_repair_growth}]
set core_area [expr {$placed_area / $partition_utilization}]
set core_width [expr {sqrt($core_area / $partition_aspect)}]
set drawn_width [expr {ceil(($core_width + 2 * $core_margin) / $width_pitch) * $width_pitch}]
set drawn_height [expr {ceil(($core_area / ($drawn_width - 2 * $core_margin) + 2 * $core_margin) / $placement_pitch) * $placement_pitch}]
set frozen_core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
puts "outline: scan-inserted cells and macros [format %.1f $cell_area] um2, [format %.1f $placed_area] um2 after\
  repair, [format %.1f [expr {100 * $placed_area / $frozen_core}]]% of the frozen core of [format %.3f $die_width] x\
  [format %.3f $die_height] um; at [expr {round(100 * $partition_utilization)}]% it would be\
  [format %.3f $drawn_width] x [format %.3f $drawn_height] um"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
