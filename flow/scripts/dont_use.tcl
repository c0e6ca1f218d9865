# The flow's own repair steps at the floorplan and after placement do not bar
# the platform's cells, so the list is given to them here.
set_dont_use $::env(DONT_USE_CELLS)
