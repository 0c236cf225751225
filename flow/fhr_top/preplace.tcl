# Soft blockages in narrow dead-end channels: between partitions, and between SRAMs stacked
# one above the other. The placer would fill them and crowd their mouths. The pin channel of
# each mirrored SRAM pair stays open, because its pin registers and hold buffers belong there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gaps narrower than this between neighbouring macros count as channels
set channel_limit [expr {round(20.0 * $dbu)}]

proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Gaps between side-by-side macros, as boxes; with across set, between stacked ones
proc channels {boxes {across 0}} {
  global channel_limit
  if {$across} {
    set boxes [lmap box $boxes { lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1 }]
  }
  set found {}
  foreach low $boxes {
    lassign $low lx0 ly0 lx1 ly1
    foreach high $boxes {
      lassign $high hx0 hy0 hx1 hy1
      set gap [expr {$hx0 - $lx1}]
      set y0 [expr {max($ly0, $hy0)}]
      set y1 [expr {min($ly1, $hy1)}]
      if {$gap > 0 && $gap < $channel_limit && $y1 > $y0} {
        if {$across} {
          lappend found [list $y0 $lx1 $y1 $hx0]
        } else {
          lappend found [list $lx1 $y0 $hx0 $y1]
        }
      }
    }
  }
  return $found
}

proc block_softly {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [lmap value $box { expr {double($value) / $dbu} }] -soft
}

set partitions [macro_boxes {^fhr_port_}]
set blocked [concat [channels $partitions] [channels $partitions 1] [channels [macro_boxes {^fakeram}] 1]]
foreach box $blocked {
  block_softly $box
}
puts "preplace: [llength $blocked] channels blocked"
