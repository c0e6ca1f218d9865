# hold (or, with PATH_DELAY=max, setup) slack of every endpoint near failing,
# at one corner
# The top is timed as its own sign-off times it, with the slices as macros of
# their timing views, on the trial global route that the flow repairs on
# (ESTIMATE=global_route) or on extracted parasitics (SPEF).
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(WIRE_RC)
  source $::env(ROUTE_LAYERS)
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set path_delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "min"}]
set paths [find_timing_paths -path_delay $path_delay -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX)]
set out [open $::env(OUT) w]
foreach path $paths {
  puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}
close $out
puts "[llength $paths] endpoints written"
