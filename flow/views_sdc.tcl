set_thread_count $::env(THREADS)

# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# CONSTRAINTS
# Read as sign-off reads them: clock tree built, clocks propagated, test controls held by the mode and
# drivers on every input.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT_SDC)
puts "views_sdc: $::env(OUT_SDC) written"
