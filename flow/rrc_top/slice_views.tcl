# slice timing view and abstract
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER_NAME)
write_timing_model -library_name rrc_slice_$corner -cell_name rrc_slice $::env(VIEWS)/rrc_slice_$corner.lib
puts "timing view $corner written"

if {!$::env(WRITE_LEF)} {
  exit
}

# abstract
# Every layer that the slice uses is closed over its whole die, but for the M6
# bands that the slice keeps free for the top's crossing routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(VIEWS)/rrc_slice.lef
write_abstract_lef -bloat_occupied_layers $lef

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
  utl::error FLW 940 "the slice database has no M6 bands"
}

# M6 closed between the bands
set closed {}
set y [$die yMin]
foreach band $bands {
  lassign $band low high
  if {$low > $y} { lappend closed [list $y $low] }
  set y [expr {max($y, $high)}]
}
if {$y < [$die yMax]} { lappend closed [list $y [$die yMax]] }

set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set text {}
set in_obs 0
set skip 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obs 1 }
  if {$in_obs && [regexp {^LAYER (\S+)} $words -> layer]} {
    set skip [expr {$layer eq "M6"}]
    if {$skip} {
      lappend text $line
      foreach piece $closed {
        lassign $piece low high
        lappend text [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
          [expr {double($low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($high) / $dbu}]]
      }
      continue
    }
  }
  if {$in_obs && $words eq "END"} {
    set in_obs 0
    set skip 0
  }
  if {$skip} continue
  lappend text $line
}
set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
puts "abstract written with [llength $bands] M6 bands open"
