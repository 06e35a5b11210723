# the repair after placement does not apply the flow's list of cells it must not use
set_dont_use $::env(DONT_USE_CELLS)
