# SRAM clock pins onto the tree that drove their net. Each pin is fed from the input net of a
# leaf buffer, chosen by its arrival so that the pin lands at the registers' mean latency,
# through a buffer of its own placed beside that net's driver, so that the long wire hangs
# on the new buffer and not on the register leaves. Hung on the leaf itself, three SRAMs and
# their long wires gave that leaf's flops 194 ps of clock slew. Hung on the nearest leaf's
# feed with the buffer at the SRAM pin, the far pins landed up to 70 ps after the
# registers' mean and the ones fed from a higher level 30 ps before it.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc core_clock_arrival {pin} {
  set scene {}
  if {[info exists ::flow_fast_corner]} {
    set scene {-scene slow}
  }
  with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(core_clk \^\) r \S+:(\S+) } $line -> late] && [string is double -strict $late]} {
      return $late
    }
  }
  return {}
}

proc leaf_nets_under {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      set leaf 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf* [$inst getName]] || [string match *clock_mux* [$inst getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
            set leaf 0
          }
        }
      }
      if {$leaf || [string match *leaf* [$current getName]]} {
        lappend found $current
      }
    }
    set front $next
  }
  return [lsort -unique $found]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Target: the mean latency of the top's own registers on this tree
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks [[$inst getMaster] getName]
  }
}
set latencies {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} continue
  set latency [core_clock_arrival $pin]
  if {$latency ne ""} {
    lappend latencies $latency
  }
}
if {![llength $latencies]} {
  puts "Error: no register latency on core_clk"
  exit 1
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
puts [format "clock tree: SRAM target %.1f ps, the mean over %d registers" $target [llength $latencies]]

# Delay of an SRAM branch over a feed's own arrival in this estimate (ps). In run r024 the
# routed branches of 4 to 149 um came out 13 ps (-33 to +17) before the feed's estimated
# arrival plus the buffer, whatever their length, so the estimate aims that much after the
# registers' mean and counts no wire delay. A quadratic wire term had put four long
# branches 35 to 94 ps early.
set sram_buffer_delay 59.0
set sram_wire_delay 0.0
set sram_target_bias 13.0
set sram_strong_length 50.0

# Long branches crowd the router and every branch loads its feed's own leaves, so each
# micron and each SRAM already on a feed costs a little arrival error (ps)
set sram_length_cost 0.15
set sram_share_cost 10.0

# A feed within this length is taken whenever one exists (um)
set sram_max_length 100.0
set dbu [$block getDbUnitsPerMicron]
set feed_arrival [dict create]
set feed_users [dict create]
set attached 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found px py
  set best {}
  set best_cost 1e18
  set best_near 0
  foreach net [leaf_nets_under $root] {
    set leaf_driver [$net getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set feed [[[$leaf_driver getInst] findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [center_of [$driver getInst]] dx dy
    set length [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
    if {![dict exists $feed_arrival [$feed getName]]} {
      dict set feed_arrival [$feed getName] [core_clock_arrival [get_pins -of_objects [get_nets [$feed getName]] -filter "direction == output"]]
    }
    set arrival [dict get $feed_arrival [$feed getName]]
    if {$arrival eq ""} continue
    set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $length * $length}]
    set users [expr {[dict exists $feed_users [$feed getName]] ? [dict get $feed_users [$feed getName]] : 0}]
    set cost [expr {abs($estimate - $target - $sram_target_bias) + $sram_length_cost * $length + $sram_share_cost * $users}]
    set near [expr {$length <= $sram_max_length}]
    if {$near < $best_near} continue
    if {$near > $best_near || $cost < $best_cost} {
      set best [list $feed $dx $dy $length $estimate]
      set best_cost $cost
      set best_near $near
    }
  }
  if {$best eq {}} {
    puts "Error: no leaf under $net_name for [[$iterm getInst] getName]"
    exit 1
  }
  lassign $best feed dx dy length estimate
  dict incr feed_users [$feed getName]
  set master $flow_sram_clock_buffer
  if {$length > $sram_strong_length} {
    set master $flow_sram_clock_strong_buffer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_sram_$attached"]
  set step [expr {2 * $dbu}]
  $buffer setLocation [expr {round($dx + ($px > $dx ? $step : -$step))}] [expr {round($dy)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set sram_net [odb::dbNet_create $block "clknet_sram_$attached"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "clock tree: %s from %s, %.1f um, %s, estimate %.1f ps" [[$iterm getInst] getName] [$feed getName] $length $master $estimate]
  incr attached
}
puts "clock tree: $attached SRAM clock pins on buffers of their own beside their feeds"
detailed_placement

# Delay where a pin still lands early: a buffer at a time in front of the SRAM's own
set sram_early_margin 10.0
set delayed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  for {set index 0} {$index < $attached} {incr index} {
    set buffer [$block findInst "clkbuf_sram_$index"]
    set sram_net [[$buffer findITerm Y] getNet]
    set sram_pin {}
    foreach iterm [$sram_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set latency [core_clock_arrival [get_pins $sram_pin]]
    if {$latency eq ""} {
      puts "Error: core_clk does not reach $sram_pin"
      exit 1
    }
    if {$round == 0 || $latency < $target - $sram_early_margin} {
      puts [format "clock tree: round %d %s %.1f ps" $round $sram_pin $latency]
    }
    if {$latency >= $target - $sram_early_margin} continue
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $flow_sram_clock_delay_buffer] "clkbuf_sram_delay_$delayed"]
    lassign [center_of $buffer] bx by
    $delay setLocation $bx $by
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block "clknet_sram_delay_$delayed"]
    $delay_net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    incr delayed
    incr added
  }
  detailed_placement
  if {!$added} break
}
puts "clock tree: $delayed delay buffers in front of early SRAM pins"

# The forwarded clocks run from their ports straight into the partitions
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match $flow_direct_clock_ports [$bterm getName]]} continue
  set port_net [$bterm getNet]
  while {1} {
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match clkbuf* [$inst getName]]} break
    set next [[$inst findITerm Y] getNet]
    set moved {}
    foreach load [$next getITerms] {
      if {[$load getInst] ne $inst} {
        lappend moved $load
      }
    }
    odb::dbInst_destroy $inst
    foreach load $moved {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $next
    incr removed
  }
}
puts "clock tree: $removed buffers taken off the forwarded clocks"
global_connect
detailed_placement
