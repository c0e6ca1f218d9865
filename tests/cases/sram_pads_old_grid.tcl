# Bad input for the SRAM pad stage (flow/rrc_slice/sram_pads.tcl): the slice's
# grid as the grid generator draws it, before the stage rewrites its pads. The
# stage's check alone must fail on it (FLW-0972).
read_db $::env(DESIGN_ODB)
source flow/rrc_slice/pdn.tcl
pdngen
source flow/rrc_slice/m6_bands.tcl
set ::env(SRAM_PADS_CHECK_ONLY) 1
source flow/rrc_slice/sram_pads.tcl
