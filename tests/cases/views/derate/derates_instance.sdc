create_clock -name core_clk -period 1176 [get_ports clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */regfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */regfile_*]
set_timing_derate -late -cell_delay 1.10 [get_cells u_memory]
