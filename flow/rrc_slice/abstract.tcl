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
# supply straps cut at the top's feed points
# The top's drop analysis puts a block's current at the middle of each of its
# supply pin shapes. Each M6 strap is written as pieces that meet halfway
# between the top's M7 straps of its net, so that every piece has one feed
# point near its middle, as the slice's own drop analysis assumes.
set pitch $::env(FEED_PITCH)
set feeds [dict create VDD $::env(FEED_VDD) VSS $::env(FEED_VSS)]
set lines $text
set text {}
set net {}
foreach line $lines {
  set words [string trim $line]
  if {[regexp {^PIN (\S+)} $words -> name]} { set net $name }
  if {[dict exists $feeds $net] && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x0 y0 x1 y1]} {
    set cuts {}
    for {set x [expr {[dict get $feeds $net] + $pitch}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      set cut [expr {$x - $pitch / 2}]
      if {$cut > $x0 && $cut < $x1} { lappend cuts $cut }
    }
    set start $x0
    foreach cut [concat $cuts $x1] {
      lappend text [format "        RECT %.3f %s %.3f %s ;" $start $y0 $cut $y1]
      set start $cut
    }
    continue
  }
  if {$words eq "END $net"} { set net {} }
  lappend text $line
}

set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
puts "abstract written with [llength $bands] M6 bands open"
