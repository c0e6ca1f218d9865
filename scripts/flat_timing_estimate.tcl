# netlist and placement parasitics of one placed level, for flat timing before routing
# The libraries set the units that the SPEF is written in.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} { lappend taps [$master getName] }
  }
}
write_verilog -remove_cells $taps $::env(OUT).v
estimate_parasitics -placement -spef_file $::env(OUT).spef
