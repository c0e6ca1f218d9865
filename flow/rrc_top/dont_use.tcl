# barred cells
# The floorplan step repairs timing before any step has loaded the list.
set_dont_use $::env(DONT_USE_CELLS)

# settings of the layout tool's own, which its database keeps for every later step
if {[info exists ::env(TOOL_SETTINGS)] && $::env(TOOL_SETTINGS) ne ""} {
  source $::env(TOOL_SETTINGS)
}
