# det_llr_ and scan_in port cells beside their pins
# The flow buffers each input port before global placement, and the placer may
# put that buffer anywhere on the line from the pin to its loads, since the
# wire is as long either way. The det_llr_ buffers came 46 to 144 um from their
# pins, where every other group's came within about 4 um, but for scan_in. A
# timing view gives each input pin its whole net as one lumped load, and the
# driver outside is slower into it than into the resistive wire, so the view
# read the det_llr_ hold 7.4 ps longer than flat timing at SS (run record
# view_timing_02), and single scan_in pins up to 9.1 ps (release 1.3). Here
# each det_llr_ and scan_in port whose only load is a buffer or an
# inverter gets that cell on the core's edge next to its pin, where the
# detailed placer legalizes it. It runs after the clock tree is built and
# balanced and before timing is repaired (post_cts.tcl): moved after global
# placement instead, the cells gave the tree a new placement, and the builds
# that did so held 300 to 500 more hold cells (same record).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  if {![string match det_llr_* [$bterm getName]] && ![string match scan_in* [$bterm getName]]} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB|INV)} [$master getName]]} { continue }
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set w [$master getWidth]
  set h [$master getHeight]
  set x [expr {min(max($px - $w / 2, [$core xMin]), [$core xMax] - $w)}]
  set y [expr {min(max($py - $h / 2, [$core yMin]), [$core yMax] - $h)}]
  set box [$inst getBBox]
  set d [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
  set far [expr {max($far, $d)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "port cells: %d input port cells moved beside their pins, the farthest by %.1f um" $moved $far]
if {$moved == 0} {
  error "port cells: no input port cell found"
}
