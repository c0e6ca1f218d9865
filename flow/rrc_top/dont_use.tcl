# barred cells
# The floorplan step repairs timing before any step has loaded the list.
set_dont_use $::env(DONT_USE_CELLS)
