# hold cells of the routed top by the path class they serve
# STEP picks the session: masters (cell masters of the database before the
# tree), cells (classify every hold cell), time (worst hold per class, with the
# hold cells in or taken out) or reading (the worst paths of each class on
# another parasitic reading, or flat across both levels).
set step $::env(STEP)
set out $::env(OUT)
file mkdir $out

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc hold_cell {inst} {
  set name [$inst getName]
  expr {[string match HB*xp67_* [[$inst getMaster] getName]] && ![string match spare_* $name]}
}

proc read_rows {file} {
  set stream [open $file]
  set header [split [gets $stream] \t]
  set rows {}
  while {[gets $stream line] >= 0} {
    set row {}
    foreach key $header value [split $line \t] { dict set row $key $value }
    lappend rows $row
  }
  close $stream
  return $rows
}

proc write_row {stream values} {
  puts $stream [join $values \t]
}

if {$step eq "masters"} {
  read_db $::env(PRE_TREE_DB)
  set stream [open $out/pre_tree_masters.tsv w]
  write_row $stream {cell master}
  foreach inst [[ord::get_db_block] getInsts] {
    write_row $stream [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $stream
  exit 0
}

# libraries, layout and parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set reading [expr {[info exists ::env(READING)] ? $::env(READING) : "estimate"}]
if {$reading eq "flat"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -hier rrc_top
} else {
  read_db $::env(TOP_DB)
}
set block [ord::get_db_block]

# hold cells out again
# Each cell put in by the hold repair has its loads moved to its input net. A
# cell that the repair only resized, or that was there before the tree, keeps
# its place and takes back the drive it had in the database before the tree.
# Its threshold flavour stays, since setup repair chose that.
set actions [dict create]
if {$step eq "time" && $::env(STATE) eq "before"} {
  set before [dict create]
  foreach row [read_rows $::env(PRE_TREE_MASTERS)] {
    dict set before [dict get $row cell] [dict get $row master]
  }
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> - flavour
      regexp {^(.*_ASAP7_75t_)[A-Z]+$} $old -> stem
      set target $stem$flavour
      if {$target eq $master} {
        dict set actions $name "kept, $master before the tree"
      } else {
        $inst swapMaster [$db findMaster $target]
        dict set actions $name "sized back to $target"
      }
      continue
    }
    if {![string match hold* $name]} {
      dict set actions $name "kept, made after the tree"
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
      dict set actions $name "kept, a pin without a net"
      continue
    }
    if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
      dict set actions $name "kept, between two ports"
      continue
    }
    # A port net keeps its name, so the other net's pins move onto it.
    if {[llength [$output getBTerms]]} {
      set keep $output
      set gone $input
    } else {
      set keep $input
      set gone $output
    }
    foreach iterm [$gone getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $keep
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $gone
    dict set actions $name removed
  }
  set stream [open $out/actions_$::env(MODE).tsv w]
  write_row $stream {cell action}
  dict for {name action} $actions { write_row $stream [list $name $action] }
  close $stream
}

if {$reading eq "estimate"} {
  # the repair's parasitics, on a global route of the database as it now stands
  source $::env(FLOW_DIR)/wire_rc.tcl
  source $::env(FLOW_DIR)/route_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$reading eq "flat"} {
  read_spef $::env(TOP_SPEF)
  foreach index {0 1 2 3} {
    read_spef -path u_slice$index $::env(SLICE_SPEF)
  }
} else {
  read_spef $::env(TOP_SPEF)
}

# constraints
# The classes are read in the view the repair worked in: scan_en free
# (FLOW_SCAN_FREE) and the clk inputs INPUT_HOLD_LEAD earlier.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set lead 0.0
if {$step eq "cells"} {
  set lead $::env(INPUT_HOLD_LEAD)
  set_input_delay {*}$::core -min -$lead [concat $::detector_in $::decoder_in $::core_scan_in]
}
set references {}
foreach {clock spec} [list clk $::core cfg_clk $::config] {
  set pin [lindex $spec 3]
  lappend references $clock [get_full_name $pin] [get_property $pin arrival_min_rise]
}

# class of a path
proc port_group {name} {
  switch -glob -- $name {
    det_* { return detector }
    dec_* { return decoder }
    axi_* { return AXI4-Lite }
    scan_en { return scan_en }
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> - chain]} {
    return [expr {$chain < 20 ? "scan 0-19" : "scan 20"}]
  }
  return $name
}

proc slice_group {pin} {
  regexp {^(u_slice[0-3])/([^\[]+)} $pin -> slice port
  if {$port in {rst_n scan_en}} { return "$slice $port" }
  regexp {^([a-z]+_)} $port -> prefix
  return "$slice $prefix"
}

proc is_slice {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  expr {[get_property [$pin instance] ref_name] eq "rrc_slice"}
}

# launch and capture clock pins of a path
# A port path is launched or captured at the reference pin of its budget.
proc clock_pins {end} {
  set start [$end startpoint]
  set finish [$end pin]
  if {[$start is_top_level_port]} {
    set spec [expr {[get_name [$end startpoint_clock]] eq "cfg_clk" ? $::config : $::core}]
    set launch [get_full_name [lindex $spec 3]]
  } else {
    set pins [[$end path] pins]
    set launch [get_full_name [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]]
  }
  if {[$finish is_top_level_port]} {
    set spec [expr {[get_name [$end endpoint_clock]] eq "cfg_clk" ? $::config : $::core}]
    set capture [get_full_name [lindex $spec 3]]
  } else {
    set capture [get_full_name [[$end target_clk_path] pin]]
  }
  list $launch $capture
}

# Returns class, group, -from, -through and -to, the path's ends and its clock
# pins. A path from a slice is named by the slice pin it leaves through.
proc classify {end} {
  set start [$end startpoint]
  set finish [$end pin]
  set launch [get_name [$end startpoint_clock]]
  set capture [get_name [$end endpoint_clock]]
  set start_name [get_full_name $start]
  set finish_name [get_full_name $finish]
  lassign [clock_pins $end] launch_pin capture_pin
  set from {}
  set through {}
  set to {}
  if {[$start is_top_level_port]} {
    set from $start_name
  } elseif {[is_slice $start]} {
    set through $start_name
  } else {
    set from $launch_pin
  }
  set to $finish_name

  if {[$start is_top_level_port]} {
    if {$launch eq "cfg_clk"} {
      set class cfg_clk
      set group "[port_group $start_name] in"
    } else {
      set class "clk input"
      set group [port_group $start_name]
    }
  } elseif {[is_slice $start]} {
    set class "slice output"
    set group [slice_group $start_name]
  } elseif {[is_slice $finish]} {
    set class "slice input"
    set group [slice_group $finish_name]
  } elseif {[$finish is_top_level_port]} {
    if {$capture eq "cfg_clk"} {
      set class cfg_clk
      set group "[port_group $finish_name] out"
    } else {
      set class "clk output"
      set group [port_group $finish_name]
    }
  } elseif {[string match */SI $finish_name] && $launch eq $capture} {
    set class shift
    set group "$launch chains"
  } elseif {$launch ne $capture} {
    set class cfg_clk
    set group "$launch to $capture"
  } elseif {$launch eq "cfg_clk"} {
    set class cfg_clk
    set group "cfg_clk registers"
  } else {
    set class "top register"
    set group clk
  }
  list $class $group $from $through $to $start_name $finish_name $launch_pin $capture_pin
}


proc arrival {name side} {
  if {$name eq ""} { return "" }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { return "" }
  format %.1f [get_property $pin arrival_${side}_rise]
}

proc slew {name} {
  if {$name eq ""} { return "" }
  format %.1f [get_property [get_pins $name] slew_max_rise]
}

proc write_references {file} {
  set stream [open $file w]
  write_row $stream {clock pin early_arrival}
  foreach {clock pin early} $::references { write_row $stream [list $clock $pin [format %.1f $early]] }
  close $stream
}

# every hold cell
if {$step eq "cells"} {
  set stream [open $out/cells.tsv w]
  write_row $stream {cell master class group from through to start end launch_pin capture_pin slack}
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set ends {}
    set input [get_pins -quiet $name/A]
    if {[llength $input]} {
      catch {set ends [find_timing_paths -path_delay min -through $input -group_path_count 1]}
    }
    if {![llength $ends]} {
      # no class: the setup path, if any, names its ends
      set start {}
      set finish {}
      if {[llength $input]} {
        catch {set ends [find_timing_paths -path_delay max -through $input -group_path_count 1]}
      }
      if {[llength $ends]} {
        set start [get_full_name [[lindex $ends 0] startpoint]]
        set finish [get_full_name [[lindex $ends 0] pin]]
      }
      write_row $stream [list $name $master none "no hold check" {} {} {} $start $finish {} {} {}]
      continue
    }
    set end [lindex $ends 0]
    write_row $stream [concat [list $name $master] [classify $end] [ps [$end slack]]]
  }
  close $stream
  write_references $out/references_cells.tsv

  # counts for the report's own cross-check
  set counts [dict create hold 0 spare 0]
  foreach inst [$block getInsts] {
    if {![string match HB*xp67_* [[$inst getMaster] getName]]} continue
    dict incr counts [expr {[string match spare_* [$inst getName]] ? "spare" : "hold"}]
  }
  set stream [open $out/counts.tsv w]
  write_row $stream {kind cells}
  dict for {kind count} $counts { write_row $stream [list $kind $count] }
  close $stream
  exit 0
}

# worst hold paths of one class
proc points {names} {
  set found {}
  foreach name $names {
    set port [get_ports -quiet $name]
    lappend found {*}[expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  }
  return $found
}

proc class_paths {from through to count} {
  set options {}
  if {[llength $from]} { lappend options -from [points $from] }
  if {[llength $through]} { lappend options -through [points $through] }
  if {[llength $to]} { lappend options -to [points $to] }
  set ends {}
  catch {set ends [find_timing_paths -path_delay min {*}$options -group_path_count $count -endpoint_path_count 1]}
  lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $ends
}

proc path_row {end} {
  lassign [clock_pins $end] launch capture
  list [ps [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]] \
    $launch [arrival $launch min] [arrival $launch max] [slew $launch] \
    $capture [arrival $capture min] [arrival $capture max] [slew $capture]
}

set path_fields {slack start end launch_pin launch_early launch_late launch_slew capture_pin capture_early
  capture_late capture_slew}

# Each class is timed over the starts, slice pins and ends of its own cells. A
# path between any two of them falls in the same class by the rules above.
if {$step eq "time"} {
  set classes [dict create]
  set structural [dict create]
  foreach row [read_rows $::env(CELLS)] {
    if {[dict get $row class] eq "none"} continue
    set key [list [dict get $row class] [dict get $row group]]
    foreach field {from through to} {
      foreach name [dict get $row $field] { dict set classes $key $field $name 1 }
    }
  }
  # Every port group of every slice copy is a class, with or without cells, and
  # is timed through all its pins.
  foreach slice [get_cells -filter "ref_name == rrc_slice" *] {
    foreach pin [get_pins [get_full_name $slice]/*] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[get_property $pin is_clock] || $direction ni {input output}} continue
      if {$direction eq "input"} {
        dict set structural [list "slice input" [slice_group $name]] to $name 1
      } else {
        dict set structural [list "slice output" [slice_group $name]] through $name 1
      }
    }
  }
  dict for {key fields} $structural { dict set classes $key $fields }

  set tag $::env(MODE)_$::env(STATE)_$reading
  set stream [open $out/time_$tag.tsv w]
  write_row $stream [concat {class group from through to endpoints below_0 below_target} $path_fields]
  dict for {key fields} $classes {
    set lists {}
    foreach field {from through to} {
      lappend lists [expr {[dict exists $fields $field] ? [dict keys [dict get $fields $field]] : {}}]
    }
    lassign $lists from through to
    set ends [class_paths $from $through $to [expr {max([llength $to], [llength $through]) + 10}]]
    set found [llength $ends]
    set ends [lmap end $ends { expr {[lrange [classify $end] 0 1] eq $key ? $end : [continue]} }]
    if {![llength $ends]} {
      write_row $stream [concat $key [list {} {} {} 0 0 0 [expr {$found ? "elsewhere" : "untimed"}]]]
      continue
    }
    # the repair's aim, in slack against the constraints as written
    set target [expr {$::env(HOLD_MARGIN) + ([lindex $key 0] eq "clk input" ? $::env(INPUT_HOLD_LEAD) : 0)}]
    set counts {0 0}
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      foreach limit [list 0 $target] index {0 1} {
        if {$slack < $limit} { lset counts $index [expr {[lindex $counts $index] + 1}] }
      }
    }
    set worst [lindex $ends 0]
    lassign [classify $worst] - - worst_from worst_through worst_to
    write_row $stream [concat $key [list $worst_from $worst_through $worst_to [llength $ends]] $counts [path_row $worst]]
  }
  close $stream
  write_references $out/references_$tag.tsv
  report_worst_slack -min > $out/worst_$tag.txt
  exit 0
}

# the same paths on another reading
# Flat timing sees the slices' own registers, so a path that ends or starts at a
# slice pin is taken through it.
if {$step eq "reading"} {
  set tag $::env(MODE)_$reading
  set stream [open $out/reading_$tag.tsv w]
  write_row $stream [concat {class group} $path_fields]
  foreach row [read_rows $::env(PATHS)] {
    set key [list [dict get $row class] [dict get $row group]]
    if {[dict get $row slack] in {untimed elsewhere}} {
      write_row $stream [concat $key untimed]
      continue
    }
    set from [dict get $row from]
    set through [dict get $row through]
    set to [dict get $row to]
    if {$reading eq "flat" && [regexp {^u_slice[0-3]/[^/]+$} $to]} {
      set through $to
      set to {}
    }
    set ends [class_paths $from $through $to 1]
    if {![llength $ends]} {
      write_row $stream [concat $key untimed]
      continue
    }
    write_row $stream [concat $key [path_row [lindex $ends 0]]]
  }
  close $stream
  write_references $out/references_$tag.tsv
  report_worst_slack -min > $out/worst_$tag.txt
  exit 0
}

utl::error FLW 981 "STEP must be masters, cells, time or reading, not $step"
