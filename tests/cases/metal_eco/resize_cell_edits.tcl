# Resizes the driver of the buffered net.
set driver [[ord::get_db_block] findInst _32839_]
$driver swapMaster [[ord::get_db] findMaster AO32x2_ASAP7_75t_R]
metal_net metal_rehearsal_0
metal_connect spare_c43_buf4 A _16372_
metal_connect _32840_ C metal_rehearsal_0
metal_connect spare_c43_buf4 Y metal_rehearsal_0
