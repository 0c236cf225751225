# Partitions against their die edges, banks as mirrored pairs in an L around the inner corner,
# and the descriptor and wheel SRAMs above the banks of the vertical arm

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid $flow_macro_grid

proc snap_down {value} {
  return [expr {floor($value / $::grid + 1e-6) * $::grid}]
}

proc snap_up {value} {
  return [expr {ceil($value / $::grid - 1e-6) * $::grid}]
}

# Instances of a master whose names match a pattern, keyed by the number the pattern captures
proc macros_by_index {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_locked {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Partitions: ports 0 to 3 on the bottom edge, 4 to 7 on the left edge, 12 um apart at most.
# Each row starts past the other arm's row.
set south [macros_by_index fhr_port_south {u_port_([0-3])$}]
set west [macros_by_index fhr_port_west {u_port_([4-7])$}]
if {[dict size $south] != 4 || [dict size $west] != 4} {
  puts "Error: expected u_port_0..3 of fhr_port_south and u_port_4..7 of fhr_port_west"
  exit 1
}
set gap $flow_partition_edge_gap
set x [snap_down [expr {$gap + $west_width + $flow_partition_channel}]]
foreach port {0 1 2 3} {
  place_locked [dict get $south $port] $x $gap R0
  set x [snap_down [expr {$x + $south_width + $flow_partition_channel}]]
}
set y [snap_down [expr {$gap + $south_height + $flow_partition_channel}]]
foreach port {4 5 6 7} {
  place_locked [dict get $west $port] $gap $y R0
  set y [snap_down [expr {$y + $west_height + $flow_partition_channel}]]
}

# Banks: pair k holds banks k and k+8, the two that feed lane k of the stream, so the
# read mux of each lane can sit in its pair's pin channel. In each pair the left bank is
# mirrored so that both face the shared channel. Pairs 0 to 4 stand in the bottom arm in a
# row from the inner corner outward, their tops against the notch. Pairs 5 to 7 stand in the
# vertical arm just above the corner, in a row from the notch's side toward the left edge.
set banks [macros_by_index fakeram7_2048x39 {u_bank_([0-9]+)[./]u_ram$}]
if {[dict size $banks] != 16} {
  puts "Error: expected 16 banks u_bank_N.u_ram, found [dict size $banks]"
  exit 1
}
lassign [master_size [dict get $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $flow_bank_pin_channel}]
set notch_edge [expr {$notch - $flow_core_margin}]

proc place_pair {lane x y} {
  global banks bank_width flow_bank_pin_channel
  place_locked [dict get $banks $lane] $x $y MY
  place_locked [dict get $banks [expr {$lane + 8}]] [expr {$x + $bank_width + $flow_bank_pin_channel}] $y R0
}

set bottom_width [expr {5 * $pair_width + 4 * $flow_bank_back_gap}]
set x [snap_up [expr {min($notch, $side - $flow_core_margin - $bottom_width)}]]
set y [snap_down [expr {$notch_edge - $bank_height}]]
set bank_row_bottom $y
foreach lane {0 1 2 3 4} {
  place_pair $lane $x $y
  set x [snap_up [expr {$x + $pair_width + $flow_bank_back_gap}]]
}

set vertical_width [expr {3 * $pair_width + 2 * $flow_bank_back_gap}]
set x [snap_down [expr {$notch_edge - $pair_width}]]
set y [snap_up $notch]
foreach lane {5 6 7} {
  place_pair $lane $x $y
  set x [snap_down [expr {$x - $flow_bank_back_gap - $pair_width}]]
}
set bank_column_top [expr {$y + $bank_height}]
set bank_column_left [expr {$x + $pair_width + $flow_bank_back_gap}]

# Descriptor pair facing each other across a pin channel, the wheel back to back with
# descriptor B and its pins toward the release engine on its right
set desc_a [macros_by_index fakeram_256x64 {(u_desc_a)}]
set desc_b [macros_by_index fakeram_256x64 {(u_desc_b)}]
set wheel [macros_by_index fakeram7_256x32 {(u_wheel)}]
if {[dict size $desc_a] != 1 || [dict size $desc_b] != 1 || [dict size $wheel] != 1} {
  puts "Error: expected one each of u_desc_a, u_desc_b (fakeram_256x64) and u_wheel (fakeram7_256x32)"
  exit 1
}
set desc_a [lindex [dict values $desc_a] 0]
set desc_b [lindex [dict values $desc_b] 0]
set wheel [lindex [dict values $wheel] 0]
lassign [master_size $desc_a] desc_width desc_height
lassign [master_size $wheel] wheel_width wheel_height
set y [snap_up [expr {$bank_column_top + 4 * [lindex $flow_macro_halo 1] + 2 * $grid}]]
set x [snap_up $bank_column_left]
place_locked $desc_a $x $y MY
set x [snap_up [expr {$x + $desc_width + $flow_bank_pin_channel}]]
place_locked $desc_b $x $y R0
set x [snap_up [expr {$x + $desc_width + $flow_bank_back_gap}]]
place_locked $wheel $x $y MY
set small_sram_top [expr {$y + $desc_height}]

# Keep-outs: no rows within the halo of any macro
lassign $flow_macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Report the placement
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-24s %-18s %-4s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
