# Adds a new buffer where the spare would serve.
lassign [metal_candidate buf4 400 150] spare net driver load
lassign [split_pin $load] load_inst load_pin
set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] metal_new_buffer]
$buffer setLocation {*}[[$block findInst $spare] getLocation]
$buffer setPlacementStatus PLACED
metal_net metal_rehearsal_0
metal_connect metal_new_buffer A $net
metal_connect $load_inst $load_pin metal_rehearsal_0
metal_connect metal_new_buffer Y metal_rehearsal_0
