# GENERAL
set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set thread_count 4
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set cell_vts {R L SL}

# FLOORPLAN
set partition_master scheduler_queue
set partition_utilization 0.48
set partition_aspect [expr {134.0 / 58.0}]
# The outline is frozen at RTL freeze. It is drawn so that the placed partition, with scan flops and
# placement repair in and before the clock tree, uses the planned utilization. Repair added 4.5% to the
# scan-inserted cells at the first outline (3,094.1 against 2,959.5 um2).
set partition_repair_growth 1.045
set partition_die_width 54.000
set partition_die_height 123.120
set core_margin 0.54
# Heights and macro origins go on a 2.16 um pitch, where rows (0.27) and M4 tracks (0.048) agree, and
# widths on 0.432 um, where sites (0.054) and the M1, M3 and M5 tracks agree.
set placement_pitch 2.16
set width_pitch 0.432
set macro_x_pitch 0.108
set macro_order {fakeregfile_128x64 fakeregfile_32x46}
set macro_halo 2.16
set macro_gap 0.0
set partition_instances {u_queue0 u_queue1 u_queue2 u_queue3 u_queue4 u_queue5}
# Band and strip grew after the middle of the top had fewer horizontal tracks than nets crossing it (1,327
# for 1,384) and critical inputs went round the south strip; the channels grew with them.
set top_band_height 28.08
set top_south_strip 8.64
set top_side_margin 3.24
set channel_width 11.664
set max_channel_width 12.0
# D0 registers by field. Those whose D1 paths have no time for the crossing from the south edge stand in
# the band, and those whose input paths need not take it in the strip next to their pins. The destination
# and previous tags have time for the crossing in either stage.
set d0_band_fields {src_high src_low src_tag queue dst_valid}
set d0_strip_fields {payload latency src_valid}
set d0_free_fields {dst_tag prev_tag}

# PINS
set partition_north_prefixes {disp_ wake_ bcast_ done_ record_ credit_ flush clk rst_n scan_ test_mode}
set partition_south_prefixes {issue_ cmpl_}
set pin_hor_layer M4
set pin_ver_layer M5
set top_north_prefixes {apb_ clk apb_clk rst_n apb_rst_n scan_en scan_in scan_out test_mode}
set top_south_prefixes {issue_ cmpl_ disp_ credit_ retire_ ldret_}
set top_exec_prefixes {issue_ cmpl_}
set top_exec_pin_layer M5
set top_scan_prefixes {scan_in scan_out}
set north_pin_pitch 0.24
set top_rename_pin_layer M7

# ROUTING LAYERS
set max_routing_layer(scheduler_queue) M6
set max_routing_layer(instruction_window) M7
set min_routing_layer M2
set min_clock_layer M4

# TAPS
# Taps are spaced well inside the kit's 30 um rule, so that rows cut short beside macros stay covered.
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set partition_m5_width 0.12
set partition_m5_pitch 5.4
set partition_m6_width 0.288
set partition_m6_pitch 5.4
# The register files' M4 rails reach the M6 feed only through these M5 straps. The drop at their pins was
# 1.51% at a pitch of 2.16 um and 1.03% at 1.08 um, and straps of twice the width break M4.W.3 with their
# bar vias, so the pitch is a third of the first.
set partition_macro_m5_pitch 0.72
set top_m7_width 0.544
# M7 carries the partitions' supply from M8 down to their M6 pins, and the top's signals use little of it.
set top_m7_pitch 5.4
# Sign-off reads M7 to M9 at 0.4 ohm a square. The partitions' 185 mW crossed straps of 1.6 um at a 25 um
# pitch with 6.9% of drop, so M8 and M9 take the widest straps that the deck allows at its spacing for them.
set top_m8_width 2.0
set top_m9_width 2.0
set top_m89_spacing 1.0
set top_m8_pitch 6.0
set top_m9_pitch 6.0
set m6_m7_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
set scan_max_chain_length 400
# Ports that a clock domain's chains take, by the clock port's name: the top's constraints time scan_in[60]
# and scan_out[60] on the APB clock.
set scan_reserved_ports(scheduler_queue) [dict create]
set scan_reserved_ports(instruction_window) [dict create apb_clk {60}]
set scan_exclude_modules {sync_* reset_sync}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_inverter INVx2_ASAP7_75t_R

# PLACEMENT
set place_density(scheduler_queue) 0.62
set place_density(instruction_window) 0.55
# SLVT serves the partition's repair of late paths, within the 25% cap that the cell check holds. The top
# closes without it, and keeps the repair cells over which its spare share is counted.
set place_slvt(scheduler_queue) 1
set place_slvt(instruction_window) 0
# Wake fan-out trees of the partition: a root at each wake pin and a leaf for every so many compare pins
set wake_tree_ports wake_*
set wake_leaf_loads 12
set wake_root_buffer BUFx12f_ASAP7_75t_SL
set wake_leaf_buffer BUFx4f_ASAP7_75t_SL
set wake_leaf_inverter INVx4_ASAP7_75t_SL
set layer_adjustment 0.25
set clock_wire_layer M5

# SPARES
# Every row must lie within 20 um of a cluster's footprint and within 40 um of a spare clock gate. The plan
# samples the rows every 0.54 um, so it works to 0.3 um less, and to 0.7 um less for the gate, whose flops
# stand beside it.
set spare_vt R
set spare_plan_reach 19.7
set spare_plan_flop_reach 39.3
# Every partition cluster carries flops and a gate. At the top the combinational part of the clusters
# alone takes 1.6% of the cells, so flops and a gate go only where the 40 um reach asks for them, to stay
# under the 2% cap.
set spare_full(scheduler_queue) all
set spare_full(instruction_window) needed
set spare_apb_prefix(scheduler_queue) ""
set spare_apb_prefix(instruction_window) u_apb*
