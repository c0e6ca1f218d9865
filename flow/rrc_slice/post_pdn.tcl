# after the power grid: the M6 bands kept free for the top, then legal M4 pads
# where the macro grid lands on the SRAMs' supply pins
set post_pdn_dir [file dirname [info script]]
source [file join $post_pdn_dir m6_bands.tcl]
source [file join $post_pdn_dir sram_pads.tcl]
