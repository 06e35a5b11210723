source constraints/vsu/func.sdc

# head to grant loop, synthesis only
# Synthesis sees none of the 410 ps of wire between slice 0 and channel c2,
# so the arbiter's logic is held to the share that the loop leaves it.
set_max_delay 400 -from [get_pins u_slice_*/hd_*] -to [get_pins u_slice_*/gnt_*]
