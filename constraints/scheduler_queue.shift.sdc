# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# TEST CONTROLS
# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they take twice the kit's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT ELECTRICAL
# Timing views are written with ::timing_view set, because a view must not carry the driver of its clock port.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Top band to the north edge
# Functional ports keep their functional budgets, which the shift clock meets with room.
set band_inputs [get_ports {disp_* record_read record_index flush_hold flush_clear rst_n}]
set_input_delay {*}$outside -max 450 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_input_delay {*}$outside -max 350 [get_ports credit_drop]
set_input_delay {*}$outside -min 0 [get_ports credit_drop]

# Spine
set_input_delay {*}$outside -max 410 [get_ports wake_*]
set_input_delay {*}$outside -min 0 [get_ports wake_*]
set_output_delay {*}$outside -max 955 [get_ports bcast_*]
set_output_delay {*}$outside -min 0 [get_ports bcast_*]

# Execution side on the south edge
set_output_delay {*}$outside -max 650 [get_ports issue_*]
set_output_delay {*}$outside -min 0 [get_ports issue_*]
set_input_delay {*}$outside -max 700 [get_ports cmpl_*]
set_input_delay {*}$outside -min 0 [get_ports cmpl_*]

# To the reorder buffer and the core registers
set_output_delay {*}$outside -max 750 [get_ports {done_* credit_valid}]
set_output_delay {*}$outside -min 0 [get_ports {done_* credit_valid}]
set_output_delay {*}$outside -max 690 [get_ports record_data]
set_output_delay {*}$outside -min 0 [get_ports record_data]

# Scan and test controls
# The test controls come from top pins with a 530 ps budget.
set_input_delay {*}$outside -max 700 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 4100 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4100 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
