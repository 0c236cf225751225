# Channel blockages. A pin channel between two facing SRAMs takes their pin registers and
# hold buffers but is held to a density, so its wires reach the pins. The channels between
# partitions lead nowhere: the placer would fill them and crowd their mouths, so they get
# soft blockages.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gaps narrower than this between side-by-side macros count as channels
set channel_limit [expr {round(20.0 * $dbu)}]

proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Side-by-side pairs of macros with a narrow gap between them, as the gap's box
proc channels {boxes} {
  global channel_limit
  set found {}
  foreach left $boxes {
    lassign $left left_inst lx0 ly0 lx1 ly1
    foreach right $boxes {
      lassign $right right_inst rx0 ry0 rx1 ry1
      set gap [expr {$rx0 - $lx1}]
      set y0 [expr {max($ly0, $ry0)}]
      set y1 [expr {min($ly1, $ry1)}]
      if {$gap > 0 && $gap < $channel_limit && $y1 > $y0} {
        lappend found [list $left_inst $right_inst $lx1 $y0 $rx0 $y1]
      }
    }
  }
  return $found
}

proc microns {values} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $values { expr {double($value) / $dbu} }]
}

# SRAM pin channels: the two macros face each other when the left one is mirrored
set pin_channels 0
foreach channel [channels [macro_boxes {^fakeram}]] {
  lassign $channel left right x0 y0 x1 y1
  if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0"} {
    create_blockage -region [microns [list $x0 $y0 $x1 $y1]] -max_density $flow_bank_channel_density
    incr pin_channels
  }
}

# Channels between partitions, side by side along the bottom edge and stacked up the left
set partition_channels 0
set partitions [macro_boxes {^fhr_port_}]
foreach channel [channels $partitions] {
  lassign $channel left right x0 y0 x1 y1
  create_blockage -region [microns [list $x0 $y0 $x1 $y1]] -soft
  incr partition_channels
}
set flipped [lmap box $partitions { lassign $box inst x0 y0 x1 y1; list $inst $y0 $x0 $y1 $x1 }]
foreach channel [channels $flipped] {
  lassign $channel lower upper y0 x0 y1 x1
  create_blockage -region [microns [list $x0 $y0 $x1 $y1]] -soft
  incr partition_channels
}
puts "preplace: $pin_channels SRAM pin channels at $flow_bank_channel_density% density, $partition_channels partition channels blocked"
