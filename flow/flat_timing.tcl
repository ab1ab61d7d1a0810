set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
sta::set_thread_count $::env(THREADS)

# LIBRARIES AND NETLISTS
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# Each partition copy reads the partition's own extraction under its instance path.
proc read_parasitics {} {
  foreach spef $::env(TOP_SPEF) {
    read_spef $spef
  }
  foreach instance $::env(BLOCK_INSTANCES) {
    read_spef -path $instance $::env(BLOCK_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The timer keeps the port loads that the constraints set after the parasitics out of its delays until
# the parasitics are read again.
read_parasitics
set_propagated_clock [all_clocks]
# The top's constraints see each partition as a block, so the payload and record memories inside it get
# their 10% derate here, as in the partition's own constraints.
set memory_macros [get_lib_cells -quiet [lmap cell $::env(MACRO_CELLS) { string cat */ $cell }]]
if {[llength $memory_macros]} {
  set_timing_derate -early -cell_delay 0.90 $memory_macros
  set_timing_derate -late -cell_delay 1.10 $memory_macros
}

set table [open $out_dir/timing.tsv w]
puts $table "corner\t$corner"

# ANNOTATION
# Each driver without parasitics, or with parasitics on part of its net, and the loads that it drives.
# A port that drives nothing inside its level needs no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set kind [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {[string trim $line] ne ""} {
    if {$kind eq ""} {
      error "cannot read the annotation report at '$line'"
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    set loads [expr {[llength [get_fanout -from $driver -flat -pin_levels 1]] - 1}]
    puts $table "unannotated\t$kind\t$name\t$loads"
  }
}
if {$kind eq ""} {
  error "no annotation report"
}

# SLACK
foreach {side check} {max setup min hold} {
  puts $table "worst\t$check\t[worst_slack -$side]"
  set rank 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    incr rank
    if {$rank > 10} {
      break
    }
    set clock [get_property $end endpoint_clock]
    puts $table [join [list path $check $rank [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [expr {$clock eq "" ? "none" : [get_name $clock]}]] \t]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $out_dir/$check.rpt
}

# CLOCK ARRIVALS
# Each rising-edge register of each clock, with its early and late arrival from the clock's port and
# the level that holds it. The payload and record memories have clock buffers of their own and are left out.
proc level_of {name} {
  foreach instance $::env(BLOCK_INSTANCES) {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts $table "clock\t$clock_name\t[get_property $clock period]"
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_CELLS)} {
      continue
    }
    set name [get_full_name $pin]
    puts $table [join [list register $clock_name $name [get_property $pin arrival_min_rise] \
      [get_property $pin arrival_max_rise] [level_of $name]] \t]
  }
}

# PORT REGISTERS
# Registers that launch to or capture from a port of the top or of a partition copy. The clock ports
# themselves are left out.
set clock_ports [get_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]]
set top_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend top_inputs $port
  }
}
set port_sides [list top [list $top_inputs [all_outputs]]]
foreach instance $::env(BLOCK_INSTANCES) {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] in [lmap name $::env(BLOCK_CLOCK_PINS) { string cat $instance/$name }]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  lappend port_sides $instance [list $inputs $outputs]
}

foreach {level sides} $port_sides {
  lassign $sides inputs outputs
  set found {}
  foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"] {
      dict set found [get_full_name $pin] 1
    }
  }
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      dict set found [get_full_name $start] 1
    }
  }
  foreach name [dict keys $found] {
    puts $table "port_register\t$level\t$name"
  }
}

# PARTITION CLOCK ENTRY
# The arrival at the first cells inside each copy, on the net of its clock pin.
foreach instance $::env(BLOCK_INSTANCES) {
  foreach name $::env(BLOCK_CLOCK_PINS) {
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/$name] -filter "direction == input"] {
      if {[string match $instance/* [get_full_name $pin]]} {
        puts $table [join [list entry $instance [get_full_name $pin] [get_property $pin arrival_min_rise] \
          [get_property $pin arrival_max_rise]] \t]
      }
    }
  }
}

puts $table "done"
close $table
puts "flat_timing: $corner done"
