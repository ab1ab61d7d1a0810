# Moves the load four sites east.
set load [[ord::get_db_block] findInst _32840_]
lassign [$load getLocation] x y
$load setLocation [expr {$x + 216}] $y
metal_net metal_rehearsal_0
metal_connect spare_c43_buf4 A _16372_
metal_connect _32840_ C metal_rehearsal_0
metal_connect spare_c43_buf4 Y metal_rehearsal_0
