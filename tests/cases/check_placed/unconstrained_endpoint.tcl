# Deliberate test fault: an output port loses its delay.
# Expected: unconstrained endpoint
unset_output_delay -clock core_clk [get_ports issue_valid]
