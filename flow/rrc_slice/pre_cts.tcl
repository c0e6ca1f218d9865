# macro clocks off the clock net
# Left on the clock net, the macros would get a tree of their own, clocked well
# apart from the registers. Their clock pins leave the net here and are hung on
# the register tree once it is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "macro [$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list $inst [$net getName]]
  $iterm disconnect
}
puts "[llength $::macro_clock_pins] macro clock pins taken off the clock net"
