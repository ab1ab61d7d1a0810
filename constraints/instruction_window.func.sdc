# CLOCKS
# The speed grade's core period in ps (1111 or 1176) comes from the environment.
create_clock -name core_clk -period $::env(CORE_PERIOD) [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk apb_clk}]

# TEST CONTROLS
# The layout flow sets ::scan_free before reading this file, so that its hold repair also sees the shift paths.
if {![info exists ::scan_free] || !$::scan_free} {
    # Functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode low, so the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
# Timing views are written with ::timing_view set, because a view must not carry the driver of its clock port.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Rename
set_input_delay {*}$outside -max 530 [get_ports disp_*]
set_input_delay {*}$outside -min 0 [get_ports disp_*]
set_output_delay {*}$outside -max 470 [get_ports {credit_* retire_*}]
set_output_delay {*}$outside -min 0 [get_ports {credit_* retire_*}]

# Execution
set_output_delay {*}$outside -max 590 [get_ports issue_*]
set_output_delay {*}$outside -min 0 [get_ports issue_*]
set_input_delay {*}$outside -max 640 [get_ports cmpl_*]
set_input_delay {*}$outside -min 0 [get_ports cmpl_*]
set_input_delay {*}$outside -max 590 [get_ports ldret_*]
set_input_delay {*}$outside -min 0 [get_ports ldret_*]

# Scan and test controls
# Chains 0 to 59 hold core_clk flops; chain 60 holds the APB domain's and is timed on apb_clk below.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 530 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$outside -max 470 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# APB CLOCK PORTS
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
# The APB domain's scan chain keeps the core chains' functional budgets, on its own clock.
set_input_delay {*}$apb_outside -max 530 [get_ports {scan_in[60]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[60]}]
set_output_delay {*}$apb_outside -max 470 [get_ports {scan_out[60]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[60]}]

# RESETS
# The core reset is asserted at once and released on the clock by its synchronizer, so it is bounded to one core period with no hold check.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The APB reset has its own synchronizer and is bounded alike, to one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CLOCK DOMAIN CROSSINGS
# The APB request enters a two-flop synchronizer, and the access fields that it qualifies are held until the acknowledge.
# The crossing is bounded to one core period, with no hold check between the asynchronous clocks.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and the core reset status enter two-flop synchronizers, and the read data is held while the acknowledge is high.
set_max_delay $::env(CORE_PERIOD) -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
