set scan_reserved_ports(scheduler_queue) [dict create clk {0}]
