# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# The rails of the top's own rows rise by via stacks to the M7 straps. These run
# over the whole die, so that every one that crosses a slice lands on all of its
# M6 supply straps, which span the slice's core in all four placements. M8 and M9
# form the mesh above and are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $::env(M7_STRAP_PITCH) -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(MESH_PITCH) -offset 4.0 -snap_to_grid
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
