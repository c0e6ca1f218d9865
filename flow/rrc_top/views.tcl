# timing view of the block at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER_NAME)
write_timing_model -library_name rrc_top_$corner -cell_name rrc_top $::env(OUT)
puts "timing view $corner written"
