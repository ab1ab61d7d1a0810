set scan_reserved_ports(scheduler_queue) [dict create clk {0 1 2 3 4 5 6} apb_clk {7}]
