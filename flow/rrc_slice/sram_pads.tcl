# Legal M4 landing pads on the SRAM supply pins
# The grid joins the macro grid's M5 straps to each SRAM's M4 supply pins with
# a via whose M4 pad is the whole crossing: 96 nm tall, an even multiple of
# M4's 24 nm minimum width, which rule M4.W.3 forbids. No option of
# add_pdn_connect changes that pad, so this stage replaces each such via by a
# copy whose M4 pad is 72 nm tall and flush with the pin's lower edge, with the
# cuts and the M5 pad moved 12 nm down into the pad's middle. Every M4 shape
# over a pin then lies inside it, with its edges on the 24 nm grid, and the V4
# cuts keep 24 nm of M4 above and below. The cuts are the same in number.
#
# It then fails on any M4 shape of a supply net over an SRAM supply pin that is
# not an odd multiple of 24 nm tall, has an edge off the 24 nm grid or leaves
# the pin. With SRAM_PADS_CHECK_ONLY set to 1 it only checks, which shows the
# check failing on the grid as drawn.

namespace eval sram_pads {
  variable grid 24
  variable pad 72

  # supply pin rectangles on M4 of every macro, in the die's coordinates:
  # a list of {net inst xl yl xh yh}
  proc pins {block} {
    set pins {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set t [$inst getTransform]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} {
              continue
            }
            set r [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $t apply $r
            lappend pins [list [$net getName] [$inst getName] \
              [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
          }
        }
      }
    }
    return $pins
  }

  # the M4 box of a via, relative to its origin, or {} if it has none
  proc m4_box {via} {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M4"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return {}
  }

  # the copy of a via with the legal pad, made once for each via
  proc legal_via {block via} {
    variable pad
    set name "[$via getName]_PAD[set pad]"
    set new [$block findVia $name]
    if {$new ne "NULL"} {
      return $new
    }
    set new [odb::dbVia_create $block $name]
    set half [expr {$pad / 2}]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M4"} {
        odb::dbBox_create $new $layer [$box xMin] -$half [$box xMax] $half
      } else {
        odb::dbBox_create $new $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    return $new
  }

  # every M4 shape of the supply nets that overlaps a pin of its own net:
  # a list of {sbox net xl yl xh yh pin}
  proc shapes_on_pins {block pins} {
    set by_net [dict create]
    foreach pin $pins {
      dict lappend by_net [lindex $pin 0] $pin
    }
    set found {}
    foreach net_name [dict keys $by_net] {
      set net [$block findNet $net_name]
      set net_pins [dict get $by_net $net_name]
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            set m4 [m4_box $via]
            if {$m4 eq {}} {
              continue
            }
            lassign [$sbox getViaXY] x y
            lassign $m4 xl yl xh yh
            set rect [list [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]]
          } else {
            if {[[$sbox getTechLayer] getName] ne "M4"} {
              continue
            }
            set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          lassign $rect xl yl xh yh
          foreach pin $net_pins {
            lassign $pin - - pxl pyl pxh pyh
            if {$xl < $pxh && $xh > $pxl && $yl < $pyh && $yh > $pyl} {
              lappend found [list $sbox $net_name {*}$rect $pin]
              break
            }
          }
        }
      }
    }
    return $found
  }

  proc rewrite {block pins} {
    variable pad
    set done 0
    foreach shape [shapes_on_pins $block $pins] {
      lassign $shape sbox net xl yl xh yh pin
      lassign $pin - inst pxl pyl pxh pyh
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      if {$yh - $yl <= $pad} {
        continue
      }
      if {$yl != $pyl || $yh != $pyh} {
        utl::error FLW 971 "via at [$sbox getViaXY] on $net does not fill the pin of $inst in y"
      }
      set via [$sbox getBlockVia]
      set new [legal_via $block $via]
      set swire [$sbox getSWire]
      set type [$sbox getWireShapeType]
      lassign [$sbox getViaXY] x y
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $new $x [expr {$pyl + $pad / 2}] $type
      incr done
    }
    return $done
  }

  # fails on an illegal M4 shape over a supply pin, and gives the V4 cuts
  # that join each macro's pins
  proc check {block pins} {
    variable grid
    set bad 0
    set cuts [dict create]
    foreach shape [shapes_on_pins $block $pins] {
      lassign $shape sbox net xl yl xh yh pin
      lassign $pin - inst pxl pyl pxh pyh
      set height [expr {$yh - $yl}]
      set why {}
      if {$height % (2 * $grid) != $grid} {
        lappend why "$height nm tall"
      }
      if {$yl % $grid || $yh % $grid} {
        lappend why "edge off the $grid nm grid"
      }
      if {$xl < $pxl || $xh > $pxh || $yl < $pyl || $yh > $pyh} {
        lappend why "outside the pin"
      }
      if {$why ne {}} {
        if {$bad < 10} {
          puts "illegal M4 over the $net pin of $inst at ($xl $yl $xh $yh): [join $why {, }]"
        }
        incr bad
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set n 0
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "V4"} {
            incr n
          }
        }
        dict incr cuts "$inst $net" $n
      }
    }
    foreach key [lsort [dict keys $cuts]] {
      puts "V4 cuts on the pins of $key: [dict get $cuts $key]"
    }
    if {$bad} {
      utl::error FLW 972 "$bad illegal M4 shapes over SRAM supply pins"
    }
  }
}

set block [ord::get_db_block]
set pins [sram_pads::pins $block]
if {![llength $pins]} {
  utl::error FLW 973 "no M4 supply pin found on any macro"
}
if {![info exists ::env(SRAM_PADS_CHECK_ONLY)] || $::env(SRAM_PADS_CHECK_ONLY) ne "1"} {
  puts "[sram_pads::rewrite $block $pins] vias on SRAM supply pins given 72 nm M4 pads"
}
sram_pads::check $block $pins
puts "M4 over [llength $pins] SRAM supply pins is legal"
