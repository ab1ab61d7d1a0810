set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_corners.tcl
source $::env(FLOW_DIR)/route_checks.tcl
source $::env(PNR_STEPS)
source $::env(ECO_DIR)/netlist_edits.tcl
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer($level) -clock $min_clock_layer-$max_routing_layer($level)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# RELEASED TIMING
extract_for_timing $platform_dir/$extraction_rules
report_corners $reports/eco_start_timing.rpt $corners eco_start
set changed_ends {}
foreach pin [get_pins -hierarchical {u_core_regs.read_data*/D u_core_regs.u_data_gate.u_cell/ENA}] {
  lappend changed_ends [get_full_name $pin]
}
if {[llength $changed_ends] != 33} {
  error "eco: found [llength $changed_ends] changed ends, not 33"
}
proc report_changed_ends {report_file} {
  global changed_ends
  set handle [open $report_file w]
  foreach side {max min} {
    foreach corner {slow fast} {
      with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -to $changed_ends \
        -format end -group_path_count 1]
      puts $handle $text
    }
  }
  close $handle
}
report_changed_ends $reports/eco_start_changed_ends.rpt

# FUNCTIONAL CHANGE
# The read data and its clock gate's enable no longer see the core reset. Outside reset the reset
# synchronizer's inverted output is 0, so it is tied to 0 in their fan-in alone.
set allowed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
      lappend allowed [$master getName]
    }
  }
}
set targets {}
foreach inst [$block getInsts] {
  if {[string match {u_core_regs.read_data\\\[*} [$inst getName]]} {
    lappend targets [$inst findITerm D]
  }
}
if {[llength $targets] != 32} {
  error "eco: found [llength $targets] read data registers, not 32"
}
lappend targets [[$block findInst u_core_regs.u_data_gate.u_cell] findITerm ENA]
set reset_register [$block findInst {u_reset.window_second_stage$_DFF_P_}]
if {$reset_register eq "NULL"} {
  error "eco: no reset synchronizer register"
}
set tied [eco_tied_nets [[$reset_register findITerm QN] getNet] 0]

proc filler_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
puts "eco: [filler_count $block] fillers at the start"
begin_edit_session
puts "eco: [filler_count $block] fillers in the session"
lassign [eco_tie_in_cone $block $targets $tied $allowed eco_reset_] added removed loaded
puts "eco: [llength $added] cells added, [llength $removed] removed"

# A net that a removed gate's loads joined gets a faster driver of the same footprint.
foreach net $loaded {
  set driver [eco_driver $net]
  if {$driver eq "" || [eco_boundary $driver]} {
    continue
  }
  set old [[$driver getMaster] getName]
  set faster [regsub {_ASAP7_75t_R$} $old {_ASAP7_75t_L}]
  if {$faster ne $old && [lsearch -exact $allowed $faster] >= 0} {
    replace_cell [$driver getName] $faster
    lappend eco_log "[$driver getName] ($old) drives [llength [eco_loads $net]] loads of [$net getName] and becomes $faster"
  }
}
set handle [open $reports/eco_edits.rpt w]
foreach line $eco_log {
  puts $handle $line
  puts "eco: $line"
}
puts $handle "added [llength $added], removed [llength $removed]"
close $handle

# PLACEMENT AND ROUTING OF THE CHANGE
# A new version stands where its old one stood. A copy beside a kept gate takes fillers next to it, and
# every other filler stays fixed, since the session would otherwise take them all out.
lassign [eco_make_room $block $added] fillers_removed moves
foreach move $moves {
  puts "eco: $move"
}
set fixed {}
foreach inst [$block getInsts] {
  if {[eco_is_filler $inst] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend fixed [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set result [route_edits $route_end_iteration $platform_dir/$extraction_rules]
puts "eco: edits followed, $result"
foreach item $fixed {
  lassign $item inst status
  [lindex $item 0] setPlacementStatus $status
}
puts "eco: [filler_count $block] fillers after the edits, $fillers_removed removed for new cells"

# FILL
# Only the sites that the removed and narrower cells left get new fillers.
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
puts "eco: [filler_count $block] fillers after fill"
set gaps [block_rows_with_gaps $block]
if {$gaps > 0} {
  error "fill: $gaps row heights with empty sites or overlaps"
}

# CHECKS
check_route_markers $reports/eco_drc_filled.rpt
set drc_file [open $reports/eco_drc_filled.rpt]
set violations [router_violations [read $drc_file]]
close $drc_file
if {$violations > 0} {
  set violations [mend_route_markers]
}
if {$violations > 0} {
  error "eco: $violations router violations after fill"
}
puts "eco: 0 router violations after fill"

# TIMING OF THE CHANGE
extract_for_timing $platform_dir/$extraction_rules
report_corners $reports/eco_timing.rpt $corners eco
report_changed_ends $reports/eco_changed_ends.rpt

# The change must leave its ends within the routed repair's margins, since no wider repair follows.
foreach {side margin} [list max $eco_setup_margin($level) min $eco_hold_margin($level)] {
  foreach corner $corners {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -to $changed_ends \
      -format end -group_path_count 1]
    set slack ""
    foreach {match value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      error "eco: no $side path to the changed ends at $corner"
    }
    puts "eco: changed ends, $side slack at $corner $slack ps against a margin of $margin"
    if {$slack < $margin} {
      error "eco: the changed ends miss the $side margin at $corner ($slack ps)"
    }
  }
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
