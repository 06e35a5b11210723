# The flow loads the design afresh for the repair in the floorplan and for the repair after
# placement, and applies its list of cells not to use in neither, so both take the list here.
set_dont_use $::env(DONT_USE_CELLS)
