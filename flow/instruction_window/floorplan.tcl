source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARTITIONS
set partitions {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no partition $name of $partition_master"
  }
  lappend partitions $inst
}
set partition_cell [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_cell getWidth]) / $dbu}]
set partition_height [expr {double([$partition_cell getHeight]) / $dbu}]

# OUTLINE
# Six partitions in a row with channels between them, the port strip below them and the band above.
set side_margin [expr {ceil($top_side_margin / $width_pitch) * $width_pitch}]
set die_width [expr {2 * $side_margin + 6 * $partition_width + 5 * $channel_width}]
set die_height [expr {$top_south_strip + $partition_height + $top_band_height}]
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# All copies keep R0, so that their pins stand at the same offsets and on the same tracks; the origins lie
# on the width pitch across and the placement pitch up.
set x $side_margin
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $top_south_strip] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set x [expr {$x + $partition_width + $channel_width}]
}

# CHANNELS
# Soft blockages keep the placer's logic out of the five channels, where it spilled from the band and
# overflowed global routing; repair may still put buffers there.
set core_box [$block getCoreArea]
set partition_box [[lindex $partitions 0] getBBox]
set edges {}
foreach inst $partitions {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
foreach {left right} [lrange $edges 1 end-1] {
  set blockage [odb::dbBlockage_create $block $left [$partition_box yMin] $right [$partition_box yMax]]
  $blockage setSoft
}

# EXECUTION PINS
# Each issue_ and cmpl_ bit of partition k goes straight below the partition's own pin, on the same layer.
proc top_port {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set other [expr {[$iterm isOutputSignal] ? [$inst findITerm A] : [$inst findITerm Y]}]
        set next [$other getNet]
        break
      }
    }
    set net $next
  }
  return "NULL"
}

set exec_pins {}
foreach inst $partitions {
  set origin_x [lindex [$inst getLocation] 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![has_prefix [$mterm getName] $top_exec_prefixes]} {
      continue
    }
    set port [top_port [$iterm getNet]]
    if {$port eq "NULL"} {
      error "[$inst getName]/[$mterm getName] reaches no top port"
    }
    set box [$mterm getBBox]
    set pin_x [expr {double($origin_x + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    place_pin -pin_name [$port getName] -layer $top_exec_pin_layer -location [list $pin_x 0] -force_to_die_boundary
    lappend exec_pins [$port getName]
  }
}

# RENAME-FACING PINS
# These sit in the middle of the south edge on a vertical layer of their own, so they cross the
# execution pins beneath the middle partitions without sharing their tracks.
source $::env(FLOW_DIR)/instruction_window/pin_order.tcl
set track_pitch 0.064
set track_offset 0.016
set pin_step [expr {2 * $track_pitch}]
set span [expr {[llength $rename_pins] * $pin_step}]
set pin_x [expr {$track_offset + round(($die_width - $span) / 2 / $track_pitch) * $track_pitch}]
foreach name $rename_pins {
  place_pin -pin_name $name -layer $top_rename_pin_layer -location [list $pin_x 0] -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_step}]
}

# PARTITION SCAN PINS
# Each scan_in and scan_out bit of partition k goes straight above the partition's own pin.
set scan_pins {}
foreach inst $partitions {
  set origin_x [lindex [$inst getLocation] 0]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![has_prefix [$mterm getName] $top_scan_prefixes]} {
      continue
    }
    set port [top_port [$iterm getNet]]
    if {$port eq "NULL"} {
      error "[$inst getName]/[$mterm getName] reaches no top port"
    }
    set box [$mterm getBBox]
    set pin_x [expr {double($origin_x + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    place_pin -pin_name [$port getName] -layer $pin_ver_layer -location [list $pin_x $die_height] -force_to_die_boundary
    lappend scan_pins [list $pin_x [$port getName]]
  }
}

# NORTH CENTRE PINS
# The rest of the north pins form one group in the order of pin_order.tcl, with clk at the middle of the
# edge. A slot within a pitch of a partition's scan pin is skipped.
set track_pitch 0.048
set track_offset 0.012
set middle_x [expr {$track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set clk_index [lsearch -exact $north_centre_pins clk]
proc free_slots {start step count taken spacing} {
  set slots {}
  set x $start
  while {[llength $slots] < $count} {
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < $spacing} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots $x
    }
    set x [expr {$x + $step}]
  }
  return $slots
}
set scan_xs [lmap scan_pin $scan_pins {lindex $scan_pin 0}]
set west [free_slots [expr {$middle_x - $north_pin_pitch}] -$north_pin_pitch $clk_index $scan_xs $north_pin_pitch]
set east [free_slots $middle_x $north_pin_pitch [expr {[llength $north_centre_pins] - $clk_index}] $scan_xs $north_pin_pitch]
set slots [concat [lreverse $west] $east]
foreach name $north_centre_pins pin_x $slots {
  place_pin -pin_name $name -layer $pin_ver_layer -location [list $pin_x $die_height] -force_to_die_boundary
}

# EVERY PORT PLANNED
set planned [concat $exec_pins $rename_pins [lmap scan_pin $scan_pins {lindex $scan_pin 1}] $north_centre_pins]
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $planned} {
    lappend unplanned $name
  }
}
if {[llength $unplanned] > 0} {
  error "ports without a planned place: [lrange $unplanned 0 19]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $::env(FLOW_DIR)/taps.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn_top.tcl

# SIDE MARGINS
# Beside the partitions' halos the margins keep less than a micron of row, too little for a spare cluster.
# No logic stands in the west margin: its rows and end caps go after the power grid, which keeps its rails
# there as in release 1.x, and a hard blockage covers it. The east margin stays open as in release 1.x,
# because with it closed the top's routed setup fell from +24 to -53 ps and sign-off read +4.6 ps, on the
# wake paths to the end partitions and the ROB's east bank. Its few cells stand beyond the spares' reach.
set west_margin [list [$core_box xMin] [$partition_box yMin] [lindex $edges 0] [$partition_box yMax]]
proc inside {box margin} {
  lassign $margin x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside [$inst getBBox] $west_margin]} {
    odb::dbInst_destroy $inst
  }
}
set margin_rows 0
foreach row [$block getRows] {
  if {[inside [$row getBBox] $west_margin]} {
    odb::dbRow_destroy $row
    incr margin_rows
  }
}
odb::dbBlockage_create $block {*}$west_margin
puts "west margin: $margin_rows rows taken out"

# SCAN
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
