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

# NORTH PINS
set north {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $exec_pins || $name in $rename_pins} {
    continue
  }
  if {[has_prefix $name $top_north_prefixes]} {
    lappend north $name
  } else {
    lappend unplanned $name
  }
}
if {[llength $unplanned] > 0} {
  error "ports without a planned edge: [lrange $unplanned 0 19]"
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $::env(FLOW_DIR)/taps.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn_top.tcl

# SCAN
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
