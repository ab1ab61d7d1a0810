# Moves the load four sites east.
lassign [metal_candidate buf4 400 150] spare net driver load
lassign [split_pin $load] load_inst load_pin
set moved [[ord::get_db_block] findInst $load_inst]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 216}] $y
metal_net metal_rehearsal_0
metal_connect $spare A $net
metal_connect $load_inst $load_pin metal_rehearsal_0
metal_connect $spare Y metal_rehearsal_0
