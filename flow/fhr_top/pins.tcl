# Pins by interface: each partition's port bus and chains on the die edge in front of it, the
# stream on the top edge of the vertical arm, tod on the notch beside the release engine, and
# APB, clocks and test on the notch edges at the inner corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Edges of the L: bottom, left and top are outer edges, notch_bottom and notch_side the notch's
proc edge_geometry {edge} {
  global side notch
  switch $edge {
    bottom       { return [list horizontal 0 -1] }
    left         { return [list vertical 0 -1] }
    top          { return [list horizontal $side 1] }
    notch_bottom { return [list horizontal $notch 1] }
    notch_side   { return [list vertical $notch 1] }
  }
}

# One pin on an edge at a position along it, on the nearest track of the layer. The pin
# reaches 0.192 um into the die from the edge.
proc place_edge_pin {name edge position layer_name} {
  global dbu tech block
  lassign [edge_geometry $edge] orientation coordinate outward
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$orientation eq "horizontal"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($pitch) / $dbu}]
  set along [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]

  # A partition's pins on two of its edges can land on one track of the die edge: keep a free
  # track between pins, and clear of the power straps, moving to the nearest one that is open
  global used_tracks
  if {![info exists used_tracks($edge)]} { set used_tracks($edge) {} }
  for {set step 0} {$step < 1000} {incr step} {
    set trial [expr {$along + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $pitch}]
    set clear 1
    global flow_pin_strap_zone
    if {$edge eq "bottom" && [info exists flow_pin_strap_zone($layer_name)]} {
      lassign $flow_pin_strap_zone($layer_name) zone_pitch zone_start zone_end
      set phase [expr {fmod($trial, $zone_pitch)}]
      if {$phase >= $zone_start && $phase <= $zone_end} { set clear 0 }
    }
    foreach taken $used_tracks($edge) {
      if {abs($taken - $trial) < 1.5 * $pitch} { set clear 0; break }
    }
    if {$clear} break
  }
  set along $trial
  lappend used_tracks($edge) $along
  set width [expr {double([$layer getWidth]) / $dbu}]
  set inward [expr {$coordinate - $outward * 0.096}]
  # On the notch edges the router keeps line-end spacing to the notch's blockage, so those
  # pins stand back from the edge by that much
  if {[string match notch* $edge]} {
    global flow_notch_pin_inset
    set inward [expr {$inward - $outward * $flow_notch_pin_inset}]
  }
  if {$orientation eq "horizontal"} {
    set location [list $along $inward]
    set size [list $width 0.192]
  } else {
    set location [list $inward $along]
    set size [list 0.192 $width]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# A row of pins from a start position at a pitch
proc place_pin_row {names edge start pitch layer} {
  set position $start
  foreach name $names {
    place_edge_pin $name $edge $position $layer
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc bus_bits {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

# Partition pins that are top ports (the port bus, its reset and the partition's scan chains)
# get their top pin straight in front, on the same layer when it suits the edge. The partition
# stands a little back from the edge, so each is one straight wire.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fhr_port_south"} {
    set edge bottom
  } elseif {$master_name eq "fhr_port_west"} {
    set edge left
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} continue
    set box [$iterm getBBox]
    set layer_name $flow_pin_layer($edge)
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq [expr {$edge eq "bottom" ? "VERTICAL" : "HORIZONTAL"}]} {
          set layer_name [$layer getName]
        }
      }
    }
    if {$edge eq "bottom"} {
      set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    } else {
      set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    place_edge_pin [[lindex $bterms 0] getName] $edge $position $layer_name
  }
}

# Stream out along the top edge of the vertical arm, byte lanes in order from the left with
# each half's keep bits beside it. The handshake and side-band sit in the middle, because
# tready enables every output register of the stream. The pins are packed at a narrow pitch
# so that the output registers, fenced against them, stay within tready's reach.
set stream [concat [lreverse [bus_bits m_axis_tdata 127 0]] [lreverse [bus_bits m_axis_tkeep 15 0]] \
  m_axis_tvalid m_axis_tready m_axis_tlast [lreverse [bus_bits m_axis_tuser 7 0]] \
  [lreverse [bus_bits m_axis_tkeep 31 16]] [lreverse [bus_bits m_axis_tdata 255 128]]]
set arm_width [expr {$notch - $flow_core_margin}]
set stream_start [expr {($arm_width - $flow_stream_pin_pitch * ([llength $stream] - 1)) / 2}]
place_pin_row $stream top $stream_start $flow_stream_pin_pitch $flow_pin_layer(top)

# Time of day on the notch side, centred on the release engine above the banks
set tod_pitch 1.44
set tod_centre [expr {($bank_column_top + $side - $flow_core_margin) / 2}]
set tod_start [expr {$tod_centre - 32 * $tod_pitch}]
place_pin_row [lreverse [bus_bits tod 63 0]] notch_side $tod_start $tod_pitch $flow_pin_layer(right)

# At the inner corner: core clock and reset first, then APB along the notch's bottom edge;
# scan clock, enable, test mode and the top's own chains up its side
set corner_pitch 0.96
set corner_start [expr {$notch + 2.0}]
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 11 0] [bus_bits apb_pwdata 31 0] \
  [bus_bits apb_prdata 31 0] apb_pready apb_pslverr]
place_pin_row [concat core_clk core_rst_n $apb] notch_bottom $corner_start $corner_pitch $flow_pin_layer(top)
set test [concat scan_clk scan_en test_mode [lreverse [bus_bits scan_in 35 32]] [lreverse [bus_bits scan_out 35 32]]]
place_pin_row $test notch_side $corner_start $corner_pitch $flow_pin_layer(right)

# Every port must have its pin by now
set missing 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    puts "Error: pin [$bterm getName] was not placed"
    incr missing
  }
}
if {$missing} { exit 1 }
