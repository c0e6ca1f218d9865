# abstract of the routed block
read_db $::env(DESIGN_ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "abstract written"
