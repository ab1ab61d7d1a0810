# SPARE BUFFER ON A NET WITH MARGIN
# The nearest candidate of make metal-candidates with a BUFx4 spare whose load keeps at least 400 ps of setup
# at SS and 150 ps of hold at FF, so that the buffer's delay leaves both wide. The candidates come from the
# top's final database, so the choice follows the layout that the rehearsal starts from.
lassign [metal_candidate buf4 400 150] spare net driver load
lassign [split_pin $load] load_inst load_pin
puts "rehearsal: $spare onto $net between $driver and $load"
metal_net metal_rehearsal_0
metal_connect $spare A $net
metal_connect $load_inst $load_pin metal_rehearsal_0
metal_connect $spare Y metal_rehearsal_0
