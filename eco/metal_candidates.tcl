set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(PNR_STEPS)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
extract_for_timing $platform_dir/$extraction_rules

# SPARE BUFFERS
# At the top, only clusters in the band and the channels are taken.
set units [$block getDefUnits]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] in $partition_instances} {
    lappend partitions [$inst getBBox]
  }
}
proc spare_place {box} {
  global partitions
  if {![llength $partitions]} {
    return core
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > [[lindex $partitions 0] yMax]} {
    return band
  }
  if {$y < [[lindex $partitions 0] yMin]} {
    return strip
  }
  return channel
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z0-9]+_buf[24]$} [$inst getName]] && [spare_place [$inst getBBox]] ne "strip"} {
    lappend spares $inst
  }
}
puts "candidates: [llength $spares] spare buffers in the band or a channel"

# NETS
# A candidate has one standard-cell driver and one data load, both within reach of the spare, and slack at
# SS and FF to carry a buffer.
set reach [expr {$::env(METAL_REACH) * $units}]
set setup_need $::env(METAL_SETUP_NEED)
set hold_need $::env(METAL_HOLD_NEED)
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc worst_slack {pin side corner} {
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

set spare_places {}
foreach spare $spares {
  lappend spare_places [list $spare [centre $spare] [spare_place [$spare getBBox]]]
}

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  lassign $iterms driver load
  if {[$driver getIoType] ne "OUTPUT"} {
    lassign $iterms load driver
  }
  if {[$driver getIoType] ne "OUTPUT" || [$load getIoType] ne "INPUT" || [[$load getMTerm] getName] in {CLK SE SI}} {
    continue
  }
  set driver_inst [$driver getInst]
  set load_inst [$load getInst]
  if {[[$driver_inst getMaster] isBlock] || [[$load_inst getMaster] isBlock]
      || [string match spare_* [$driver_inst getName]] || [string match spare_* [$load_inst getName]]} {
    continue
  }
  set driver_place [centre $driver_inst]
  set load_place [centre $load_inst]
  foreach item $spare_places {
    lassign $item spare here place
    set to_driver [distance $here $driver_place]
    set to_load [distance $here $load_place]
    if {$to_driver > $reach || $to_load > $reach} {
      continue
    }
    set pin [get_pins -quiet "[$load_inst getName]/[[$load getMTerm] getName]"]
    if {![llength $pin]} {
      continue
    }
    set setup [worst_slack $pin max slow]
    set hold [worst_slack $pin min fast]
    if {$setup eq "" || $hold eq "" || $setup < $setup_need || $hold < $hold_need} {
      continue
    }
    lappend rows [list [expr {double($to_driver + $to_load) / $units}] [$spare getName] $place [$net getName] \
      "[$driver_inst getName]/[[$driver getMTerm] getName]" "[$load_inst getName]/[[$load getMTerm] getName]" \
      $setup $hold]
  }
}

set handle [open $::env(BUILD_DIR)/reports/metal_candidates.rpt w]
puts $handle "reach $::env(METAL_REACH) um, setup at SS at least $setup_need ps, hold at FF at least $hold_need ps"
puts $handle [format "%8s  %-20s %-8s %-24s %-40s %-50s %8s %8s" span_um spare place net driver load setup hold]
foreach row [lsort -real -index 0 $rows] {
  puts $handle [format "%8.2f  %-20s %-8s %-24s %-40s %-50s %8s %8s" {*}$row]
}
close $handle
puts "candidates: [llength $rows] pairs of a net and a spare buffer, in $::env(BUILD_DIR)/reports/metal_candidates.rpt"
