# checks of a placed database
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set report $::env(REPORT)

set failures 0
proc failure {text} {
  incr ::failures
  puts "FAIL: $text"
}

# constraints
# An SDC command that fails stops the script, and so does a pattern that
# matches nothing, unless its query is written with -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [format {
    set found [::unchecked_%1$s {*}$args]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {[llength [::unchecked_%1$s -quiet $pattern]] == 0} { error "%1$s $pattern matches nothing" }
      }
    }
    return $found
  } $command]
}
read_sdc $::env(SDC)
check_setup -verbose > $report.setup
set file [open $report.setup]
foreach line [split [read $file] "\n"] {
  if {[string match Warning* $line]} { failure "constraints: $line" }
}
close $file

# macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failure "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    failure "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    failure "macro $name is off the site grid"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      failure "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal placement
# The cells of a global placement are legalized here, in this session only.
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report.placement} message]} {
  failure "placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      failure "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
    failure "supply $net: $message"
  }
}

puts "checks of [file tail $::env(SDC)]: $failures failed"
if {$failures > 0} {
  exit 1
}
