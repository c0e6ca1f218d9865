# scan swap
# Every rising-edge flop becomes its scan twin of the same drive and output
# polarity, under its own name, with SE on scan_en, except the instances that
# SCAN_EXCLUDE names by pattern (the top's reset synchronizer stages). SI stays
# open until the chains are stitched after the first global placement. Both
# levels use this script. A flop that is already placed keeps its place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin of [[$inst getMaster] getName]"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set placement [$inst getPlacementStatus]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  if {$placement ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $placement
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept out: [join $kept {, }]"
