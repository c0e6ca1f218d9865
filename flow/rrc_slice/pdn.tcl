# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the slice's supply pins. They repeat at the M6 band period
# and stay out of the third of each period that is kept for the top.
set period $::env(M6_BAND_PERIOD)
set free $::env(M6_BAND_FREE)
set used [expr {$period - $free}]
set width 0.288
#
# The column pitch is eight M5 strap pitches, so an offset that puts one strap
# pair in the middle of the first pin channel puts one in every channel. The
# rails between straps are thin, so the pitch is 2.7 um: at 5.4 um the clock's
# root buffer near the east edge read 1.2% of static drop on VSS.
set macro_width 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  }
}
set m5_pitch 2.7
set m5_offset [expr {fmod($macro_width + $::env(MACRO_COLUMN_CHANNEL) / 2 - 0.156, $m5_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $width -pitch $period -snap_to_grid \
  -offset [expr {$free + $used / 3 - $width / 2}] -spacing [expr {$used / 3 - $width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro grid
# M5 straps over each macro join its M4 supply pins to the M6 straps. The grid
# halo is one row less than the row halo, so that the last rail beside a macro
# still meets the core straps. Each macro draws 2 mW through the few places
# where these straps meet the M6 straps, so they are wide and dense: at the
# core's width and pitch the static drop was 1.1% on VDD and 1.4% on VSS.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_ROWS_HALO_X) [expr {$::env(MACRO_ROWS_HALO_Y) - 0.27}]]
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.8 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
