# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# CORE GRID
# The top's own rows get rails and M5 and M6 straps like a partition; M7 runs over everything, the
# partitions included, and M8 and M9 carry the supply to the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $partition_m5_width -spacing 0.072 -pitch $partition_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $partition_m6_width -spacing 0.096 -pitch $partition_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $top_m7_width -spacing 0.128 -pitch $top_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_m8_width -spacing $top_m89_spacing -pitch $top_m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $top_m9_width -spacing $top_m89_spacing -pitch $top_m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the V6 and V8 spacing rules, so the cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
# The partitions bring their supply pins up on M6, and the top's M7 straps land on them.
define_pdn_grid -name partitions -macro -cells [list $partition_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
