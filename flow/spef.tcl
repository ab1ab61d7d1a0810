source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_backend.tcl
set_thread_count $thread_count
read_db $::env(INPUT_DB)

# Vias take their resistance from the platform's values, as in the flow's own timing.
source $platform_dir/setRC.tcl

# EXTRACTION
# The kit has one set of extraction rules, so every corner's file comes from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
foreach corner [dict keys $corner_stems] {
  write_spef $::env(BUILD_DIR)/${level}_$corner.spef
}
