# CRITICAL NETS
# Nets on the paths with the least setup slack after the tree get a length bound, so that global routing
# takes them straight through the channels and not round the south strip, where the first routed top lost
# up to 340 ps on one detoured span. The scan enable is held low here, since its
# paths are timed against the shift clock at sign-off.
source $::env(PNR_STEPS)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set dbu [$block getDefUnits]
set critical_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count $critical_path_count \
    -endpoint_path_count 1 -slack_max $critical_slack -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set critical_nets [get_full_name $net] 1
    }
  }
}
unset_case_analysis [get_ports scan_en]

set bounded 0
foreach name [dict keys $critical_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set span [expr {double($x_high - $x_low + $y_high - $y_low) / $dbu}]
  bound_net_length $name [expr {$critical_detour * $span + $critical_slack_length}]
  incr bounded
}
puts "route: $bounded critical nets bounded in length"
