source flow/route_checks.tcl
set cases tests/cases/route_checks
set failures 0
set passed 0

proc read_case {name} {
  set file [open $::cases/$name]
  set text [read $file]
  close $file
  return $text
}

proc expect {label expected script} {
  if {[catch {uplevel 1 $script} result]} {
    set result "error"
  }
  if {$result eq $expected} {
    incr ::passed
  } else {
    puts "FAIL $label: got '$result', expected '$expected'"
    incr ::failures
  }
}

# CONGESTION REPORT
expect "two congested edges" {2 3} {congestion_summary [read_case congestion_two_edges.rpt]}
expect "congestion report with an unread line" error {congestion_summary [read_case congestion_unread_line.rpt]}

# ROUTER REPORT
expect "clean router report" 0 {router_violations [read_case router_clean.rpt]}
expect "two router violations" 2 {router_violations [read_case router_two_violations.rpt]}
expect "router report with an unread line" error {router_violations [read_case router_unread_line.rpt]}

# ROW FILL
expect "filled rows" 0 {rows_with_gaps {0 1000 270 600} {0 1000 270 600}}
expect "row with an empty site" 1 {rows_with_gaps {0 1000 270 600} {0 1000 270 546}}
expect "row without cells" 1 {rows_with_gaps {0 1000 270 600} {0 1000}}
expect "cells off every row" 1 {rows_with_gaps {0 1000} {0 1000 540 54}}

puts "$passed passed, $failures failed"
exit [expr {$failures > 0}]
