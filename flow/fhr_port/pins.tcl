# Port bus and chain ports on the PHY edge with rx_fwd_clk in the middle of the bus's 18 pins;
# link, grant, register bus, clocks and test controls on the edge that faces the top's corner

set bus_edge $flow_bus_edge($design)
set link_edge $flow_link_edge($design)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Place pins in order along an edge, from position start (um along the edge) at a pitch
proc place_pin_row {names edge start pitch} {
  global flow_pin_layer die_width die_height
  set layer $flow_pin_layer($edge)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {bottom top}} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set origin [expr {double($origin) / $dbu}]
  set step [expr {double($step) / $dbu}]
  set position $start
  foreach name $names {
    set along [expr {$origin + round(($position - $origin) / $step) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_height] }
      left   { set location [list 0 $along] }
      right  { set location [list $die_width $along] }
    }
    if {$edge in {bottom top}} { set size {0.024 0.192} } else { set size {0.192 0.024} }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Bit names of a bus, highest first
proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

# Port bus: one pin per capture pair, the clock in the middle, reset beside the bus
if {$bus_edge in {bottom top}} { set bus_pitch 1.44; set bus_length $die_width } else { set bus_pitch 0.54; set bus_length $die_height }
set bus_pins [concat rx_valid [bus_bits rx_data 15 8] rx_fwd_clk [bus_bits rx_data 7 0] rx_start]
set bus_start [expr {$bus_length / 2 - 9 * $bus_pitch}]
place_pin_row rx_rst_n $bus_edge [expr {$bus_start - 4 * $bus_pitch}] $bus_pitch
set bus_end [place_pin_row $bus_pins $bus_edge $bus_start $bus_pitch]

# Chain ports on the die edge too, where the top's scan ports abut them
place_pin_row [concat [bus_bits scan_in 3 0] [bus_bits scan_out 3 0]] $bus_edge [expr {$bus_end + 3 * $bus_pitch}] $bus_pitch

# Link side, by interface, with the clocks and test pins in the middle
if {$link_edge in {bottom top}} { set link_length $die_width } else { set link_length $die_height }
set register_bus [concat cfg_req cfg_write [bus_bits cfg_addr 7 0] [bus_bits cfg_wdata 31 0] cfg_ack [bus_bits cfg_rdata 31 0]]
set clocks_and_test [concat core_rst_n scan_clk test_mode core_clk scan_en]
set link [concat sec_valid [bus_bits sec_kind 1 0] [bus_bits sec_tag 15 0] [bus_bits sec_data 31 0] sec_credit \
  grant_valid grant_kind [bus_bits grant_id 9 0] [bus_bits slot_time 15 0]]
set link_pins [concat $register_bus $clocks_and_test $link]
set link_pitch [expr {floor(0.9 * $link_length / [llength $link_pins] / 0.096) * 0.096}]
set link_start [expr {($link_length - $link_pitch * ([llength $link_pins] - 1)) / 2}]
place_pin_row $link_pins $link_edge $link_start $link_pitch

# Every port must have its pin by now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    puts "Error: pin [$bterm getName] was not placed"
    exit 1
  }
}
