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
read_parasitics
set_propagated_clock [all_clocks]
set memory_macros [get_lib_cells -quiet [lmap cell $::env(MACRO_CELLS) { string cat */ $cell }]]
if {[llength $memory_macros] && [llength $::env(BLOCK_INSTANCES)]} {
  set_timing_derate -early -cell_delay 0.90 $memory_macros
  set_timing_derate -late -cell_delay 1.10 $memory_macros
}

# PATHS
# The worst setup path of every endpoint under the slack bound, with each point's arrival, so that cell and
# wire delay can be told apart.
set table [open $out_dir/paths.tsv w]
puts $table "period\t[get_property [get_clocks core_clk] period]"
puts $table "worst\t[worst_slack -max]"
set count 0
foreach end [find_timing_paths -path_delay max -slack_max $::env(SLACK_BOUND) -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack] {
  incr count
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $table [join [list path $count [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]] \t]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
      set kind port
      set cell ""
    } else {
      set kind [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    puts $table [join [list point $name $kind $cell [get_property $point arrival]] \t]
  }
}
puts $table "done\t$count"
close $table
puts "timing_paths: $count endpoints under $::env(SLACK_BOUND)"
