# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The rails of the top's own rows rise by via stacks to the M7 straps. These run
# over the whole die, so that every one that crosses a slice lands on all of its
# M6 supply straps, which span the slice's core. M8 and M9 form the mesh above
# and are the block's supply pins.
source [file join [file dirname [info script]] geometry.tcl]
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# VDD and VSS straps alternate at half the pitch, and one stands on the spine's
# centre line, so that the pattern is its own mirror image. Every copy of the
# slice, in R0 or MY, then meets the straps at the same places of its own outline,
# which are the feed points of the slice's own drop analysis. The straps stay off
# the track snap, which would break that symmetry.
set m7_pitch $::env(M7_STRAP_PITCH)
set m7_width $::env(M7_STRAP_WIDTH)
set half [expr {$m7_pitch / 2}]
set from_core [rrc_top::microns [expr {$rrc_top::spine_centre - [$rrc_top::core xMin]}]]
set m7_offset [expr {$from_core - floor($from_core / $half) * $half}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$half - $m7_width}] -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(M8_PITCH) -offset 4.0 -snap_to_grid
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(MESH_PITCH) -offset 4.0 -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
# The default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# Only the vias from the slice's M6 straps to the M7 straps above; the slice's
# own grid does the rest. The default arrays break the cut spacing of V6.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rrc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
