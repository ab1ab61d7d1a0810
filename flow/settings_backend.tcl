# CORNERS
# Each corner reads the kit's Liberty of this process stem. The payload and record memories have one view
# for all three.
set corner_stems {slow SS typical TT fast FF}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# REPAIR
set setup_margin 10
# Routing takes up to 10 ps of hold at the fast corner, and flat timing at the top reads hold inside a
# partition 4 to 6 ps worse than the partition alone.
set hold_margin 20
# The memory macros' inputs need 50 ps of hold at every corner, so during repair their clock pins carry
# 40 ps more hold uncertainty than the clock's 10.
set macro_hold_uncertainty 50

# ROUTING
set route_layer_adjustment 0.25
# The top's wires between the south strip and the band overflow global routing at the partition's value.
if {$level eq "instruction_window"} {
  set route_layer_adjustment 0.15
}
set route_end_iteration 64

# FILL
# Each flavour fills beside its own cells, since the implant layers differ.
set fill_cells {}
foreach vt $cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# EXTRACTION
set extraction_rules rcx_patterns.rules

# CRITICAL NETS
# Nets of paths this close to failing after the tree get a length bound at the top
set critical_path_count 5000
set critical_slack 100
set critical_detour 1.25
set critical_slack_length 10.0

# ECO
set eco_rounds 3
# The top's setup slack moved by 45 ps when the partition changed by 96 flops, with its outline and pins
# fixed, so its repair aims well above zero. The partition's aims at 15 ps, which sign-off read as about
# 35 ps, since at 5 ps it read 27 ps, under the 38.7 ps of release 1.1.
set eco_setup_margin(scheduler_queue) 15
set eco_setup_margin(instruction_window) 30
# Flat timing reads hold inside a partition 4 to 6 ps worse than the partition alone. The top's worst hold
# paths are scan shifts between ROB registers, which sign-off read 0.2 ps under the flow at a margin of
# 10 ps, so the top's repair pads them further.
set eco_hold_margin(scheduler_queue) 10
set eco_hold_margin(instruction_window) 20

# PORT BUFFERS
# Clock ports get the tree's root buffer instead.
set port_buffer_cell BUFx4f_ASAP7_75t_R
set port_buffer_exempt {clk apb_clk}
# The buffer of each partition's test_mode pin stands this far north of the partition, in the band.
set test_mode_buffer_offset 2.0
