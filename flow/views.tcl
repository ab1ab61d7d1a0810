# A view is written with one corner loaded, since with several the fast view takes the slow corner's
# clock to output. The constraints leave out the driving cells, which would count into every arc.
set corners [list $::env(CORNER)]
set ::timing_view 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(PNR_STEPS)
set_propagated_clock [all_clocks]

# The view reads the level's delivered SPEF. Written from the router's quick extraction for the timer, the
# ports read up to 31 ps apart from that SPEF.
read_spef $::env(BUILD_DIR)/${level}_$::env(CORNER).spef
write_timing_model -library_name ${level}_$::env(CORNER) $::env(BUILD_DIR)/${level}_$::env(CORNER).lib
