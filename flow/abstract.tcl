source $::env(FLOW_DIR)/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(INPUT_DB)

# The top routes over the partition only on layers above its own, so every layer in use is closed.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
