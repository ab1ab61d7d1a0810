# Worst setup and hold slack of each corner, in the report and the log, then the worst paths behind them.
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end -group_path_count 1]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $side path at corner $corner"
  }
  return $worst
}

proc report_corners {report_file corners stage} {
  set summary [open $report_file w]
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      set line "$stage $name $corner: [corner_slack $corner $side] ps"
      puts $summary $line
      puts $line
    }
  }
  close $summary
  report_tns -max >> $report_file
  report_tns -min >> $report_file
  report_design_area >> $report_file
  report_clock_skew -digits 1 >> $report_file
  report_clock_latency -digits 1 >> $report_file
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report_file
  }
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
}
