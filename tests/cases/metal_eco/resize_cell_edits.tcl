# Resizes an inverter of the design from x2 to x3, beside the rehearsal's own edits.
lassign [metal_candidate buf4 400 150] spare net driver load
lassign [split_pin $load] load_inst load_pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_R" && ![string match spare_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    break
  }
}
metal_net metal_rehearsal_0
metal_connect $spare A $net
metal_connect $load_inst $load_pin metal_rehearsal_0
metal_connect $spare Y metal_rehearsal_0
