# BUFFER ON _16372_
# The net runs 1.0 um in the band from _32839_ (AO32x1) to its single load, input C of _32840_ (OR4x1),
# beside cluster c43. It is the closest candidate of make metal-candidates with at least 400 ps of setup at
# SS (406.4 ps) and 150 ps of hold at FF (153.4 ps), so a BUFx4's delay leaves both wide.
metal_net metal_rehearsal_0
metal_connect spare_c43_buf4 A _16372_
metal_connect _32840_ C metal_rehearsal_0
metal_connect spare_c43_buf4 Y metal_rehearsal_0
