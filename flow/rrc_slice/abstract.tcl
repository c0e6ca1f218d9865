# abstract of the routed slice
# Every layer that the slice uses is closed over its whole die, but M6 stays
# open in the bands that the slice keeps free for the top's crossing routes.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $::env(OUT)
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
  utl::error FLW 960 "the slice database has no M6 bands"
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
set in_obstructions 0
set skip 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^LAYER (\S+)} $words -> layer]} {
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
  if {$in_obstructions && $words eq "END"} {
    set in_obstructions 0
    set skip 0
  }
  if {$skip} continue
  lappend text $line
}
set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
puts "abstract written with [llength $bands] M6 bands open"
