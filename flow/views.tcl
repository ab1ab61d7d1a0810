# A view is written with one corner loaded, since with several the fast view takes the slow corner's
# clock to output. The constraints leave out the driving cells, which would count into every arc.
set corners [list $::env(CORNER)]
set ::timing_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(PNR_STEPS)
set_propagated_clock [all_clocks]

# MEMORY DERATE
# The model's delay arcs are written without derates, since the timer that reads the view applies its own
# global ones, so a larger derate of the memories would be lost on their paths to the outputs. Their copies
# carry the ratio of the two in their delays, the late one for max and the early one for min timing, and
# here the memories take the global derate, so that every path counts theirs once.
if {[info exists ::env(DERATED_LIBERTY)]} {
  source $::env(DERATED_LIBERTY)
  foreach lib $derated_liberty_late {
    read_liberty -corner $::env(CORNER) -max $lib
  }
  foreach lib $derated_liberty_early {
    read_liberty -corner $::env(CORNER) -min $lib
  }
  foreach cell $derated_cells {
    set_timing_derate -late -cell_delay $global_derate_late [get_lib_cells $cell]
    set_timing_derate -early -cell_delay $global_derate_early [get_lib_cells $cell]
  }
}

# The view reads the level's delivered SPEF. Written from the router's quick extraction for the timer, the
# ports read up to 31 ps apart from that SPEF.
read_spef $::env(BUILD_DIR)/${level}_$::env(CORNER).spef
write_timing_model -library_name ${level}_$::env(CORNER) $::env(BUILD_DIR)/${level}_$::env(CORNER).lib
