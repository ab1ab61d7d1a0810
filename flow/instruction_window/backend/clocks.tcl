proc report_partition_clocks {report_file corners stage} {
  set block [ord::get_db_block]
  set summary [open $report_file w]
  # The timer counts a partition's clock pin as a sink. The internal latency adds the insertion delay that the
  # partition's view gives behind that pin, so the spread is that of the registers on both levels.
  foreach corner $corners {
    with_output_to_variable text [list report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 1]
    if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> early late skew]} {
      close $summary
      error "clock latency report of $corner without a latency line"
    }
    set line "$stage clock $corner: latency $early to $late ps with the partitions' insertion, spread $skew ps"
    puts $summary $line
    puts $line
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set line "$stage clock pin [$inst getName]/clk: latest arrival over the corners [format %.1f [get_property $pin arrival_max_rise]] ps,\
      earliest [format %.1f [get_property $pin arrival_min_rise]] ps"
    puts $summary $line
    puts $line
  }
  close $summary

  foreach corner $corners {
    report_clock_latency -clocks core_clk -scenes $corner -include_internal_latency -digits 1 >> $report_file
    report_clock_latency -clocks core_clk -scenes $corner -digits 1 >> $report_file
    report_clock_skew -clocks core_clk -scenes $corner -include_internal_latency -digits 1 >> $report_file
    report_clock_skew -hold -clocks core_clk -scenes $corner -include_internal_latency -digits 1 >> $report_file
  }
}
