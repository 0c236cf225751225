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

# Stream output registers: a fence along the stream pins on the top edge. With 480 ps of the
# period outside the block at each end, every register between a stream pin and the release
# engine must sit at its pin, and tready must reach all of them.
set stream_pins {}
set stream_registers {}
foreach bterm [$block getBTerms] {
  if {![string match m_axis_t* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  lappend stream_pins [[lindex [$bterm getBPins] 0] getBBox]
  # The port's driver, through at most one inverter or buffer
  set net [$bterm getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match SDF* [[$driver getMaster] getName]]} {
      lappend stream_registers $driver
      break
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq ""} break
  }
}
if {[llength $stream_registers] == 0} {
  puts "Error: no output register found behind the m_axis outputs"
  exit 1
}
set left [tcl::mathfunc::min {*}[lmap box $stream_pins { $box xMin }]]
set right [tcl::mathfunc::max {*}[lmap box $stream_pins { $box xMax }]]
set top [tcl::mathfunc::max {*}[lmap box $stream_pins { $box yMax }]]
set margin [expr {round($flow_core_margin * $dbu)}]
set region [odb::dbRegion_create $block stream_out]
odb::dbBox_create $region [expr {$left - $margin}] [expr {$top - $margin - round($flow_stream_fence_depth * $dbu)}] \
  [expr {$right + $margin}] [expr {$top - $margin}]
set group [odb::dbGroup_create $region stream_out]
foreach register [lsort -unique $stream_registers] {
  $group addInst $register
}
puts "preplace: [llength [lsort -unique $stream_registers]] stream output registers fenced against [llength $stream_pins] pins"


# Release engine in the vertical arm, between the tops of its banks and the stream fence,
# beside the descriptor and wheel SRAMs
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $y > 0 && $x < [$die xMax] && $y < [$die yMax]} {
    set notch $x
  }
}
set column_left [$die xMax]
set column_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$box yMin] >= $notch} {
    set column_left [expr {min($column_left, [$box xMin])}]
    set column_top [expr {max($column_top, [$box yMax])}]
  }
}
set release_region [odb::dbRegion_create $block release]
odb::dbBox_create $release_region $column_left $column_top [expr {$notch - $margin}] \
  [expr {$top - $margin - round($flow_stream_fence_depth * $dbu)}]
set release_group [odb::dbGroup_create $release_region release]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_release_engine.* [$inst getName]] && [$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    $release_group addInst $inst
    incr members
  }
}
puts "preplace: $members cells of the release engine fenced above the banks of the vertical arm"
