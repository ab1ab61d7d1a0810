# Adds a new buffer where the spare would serve.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer [odb::dbInst_create $block $master metal_new_buffer]
$buffer setLocation 62154 145530
$buffer setPlacementStatus PLACED
metal_net metal_rehearsal_0
metal_connect metal_new_buffer A _16372_
metal_connect _32840_ C metal_rehearsal_0
metal_connect metal_new_buffer Y metal_rehearsal_0
