# A timing view must not carry the driver of the clock port, so the constraints leave it out.
set ::timing_view 1
source $::env(FLOW_DIR)/load.tcl

# The top routes over the partition only on layers above its own, so every layer in use is closed.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
estimate_parasitics -placement
write_timing_model -library_name $level $::env(BUILD_DIR)/$level.lib
