# placed views
read_db $::env(DESIGN_ODB)
write_def $::env(OUT).def
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
  }
}
write_verilog -remove_cells $taps $::env(OUT).v
