set_thread_count $::env(THREADS)
set kind $::env(KIND)
set top $::env(TOP)
set out_dir [file dirname $::env(OUT)]
file mkdir $out_dir

# LIBRARIES
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

# DESIGN
# The routed level is read with its extracted parasitics. Its view stands as one cell in a wrapper with the
# level's own ports, taken from the routed netlist, so that both read the same constraints.
if {$kind eq "routed"} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  read_spef $::env(SPEF)
} elseif {$kind eq "view"} {
  set netlist_file [open $::env(PORTS_NETLIST)]
  set text [read $netlist_file]
  close $netlist_file
  set start [string first "module $top " $text]
  if {$start < 0} {
    error "no module $top in $::env(PORTS_NETLIST)"
  }
  set text [string range $text $start [string first endmodule $text $start]]
  set names {}
  set declarations {}
  foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    lappend names $name
    lappend declarations " $direction [string trim $range] $name;"
  }
  if {[llength $names] == 0} {
    error "no ports in module $top of $::env(PORTS_NETLIST)"
  }
  set wrapper_file [open $out_dir/view_wrapper.v w]
  puts $wrapper_file "module view_wrapper ([join $names {, }]);"
  puts $wrapper_file [join $declarations \n]
  puts $wrapper_file " $top u_view ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $wrapper_file "endmodule"
  close $wrapper_file
  read_verilog $out_dir/view_wrapper.v
  link_design view_wrapper
} else {
  error "KIND must be routed or view, not $kind"
}

# CONSTRAINTS
# The level's functional constraints as its views were written: no driving cells, the scan enable free and
# test mode low. The port budgets then count from the clock edge at the port. Every input but the clocks
# gets the sign-off driver afterwards, so that both see the same input slews.
set ::timing_view 1
set ::scan_free 1
read_sdc $::env(SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(DRIVER) -pin Y [all_inputs -no_clocks]
if {$kind eq "routed"} {
  read_spef $::env(SPEF)
}

# PORT SLACK
set table [open $::env(OUT) w]
puts $table "corner\t$::env(CORNER)"
puts $table "kind\t$kind"
proc slack_of {port property} {
  set slack [get_property $port $property]
  if {$slack eq "" || [string match -nocase *inf* $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.2f $slack]
}
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
  foreach port $ports {
    puts $table [join [list port [get_full_name $port] $direction [slack_of $port slack_max] \
      [slack_of $port slack_min]] \t]
  }
}
puts $table "done"
close $table
puts "view_timing: $kind at $::env(CORNER) done"
