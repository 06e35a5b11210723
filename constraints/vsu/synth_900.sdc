source constraints/vsu/func_900.sdc

# head to grant loop, synthesis only
# Synthesis sees none of the 410 ps of wire between slice 0 and channel c2,
# so the arbiter's logic is held to the share that the loop leaves it at the
# grade's budgets (slice 176 and 186 ps, uncertainty 40 ps).
set_max_delay 300 -from [get_pins u_slice_*/hd_*] -to [get_pins u_slice_*/gnt_*]
