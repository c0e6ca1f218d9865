# parasitics of a routed level for its timing views
# Extracted by OpenROAD with the platform's rules and via resistances, as
# sign-off and flat timing extract the slice. The router's own extraction gives
# the slice's nets about 6% more capacitance, and views timed on it had every
# clock-to-output arc about 4 ps late at the slow corner.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# via resistances, given in kohm by the platform's RC settings
set cuts 0
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $file
if {!$cuts} {
  utl::error FLW 961 "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)
puts "parasitics written with $cuts via resistances"
