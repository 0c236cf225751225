# SRAM clock pins onto the tree that drove their net, each through a buffer of its own at the
# level of the nearest leaf. Hung on the leaf itself, three SRAMs and their long wires gave
# that leaf's flops 194 ps of clock slew.

set block [ord::get_db_block]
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

set attached 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  set best {}
  set best_distance 1e18
  lassign [$iterm getAvgXY] found px py
  foreach net [leaf_nets_under $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    puts "Error: no leaf under $net_name for [[$iterm getInst] getName]"
    exit 1
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set sram [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow_sram_clock_buffer] "clkbuf_sram_$attached"]
  $buffer setLocation [expr {round($px)}] [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set sram_net [odb::dbNet_create $block "clknet_sram_$attached"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  incr attached
}
puts "clock tree: $attached SRAM clock pins on buffers of their own beside the register tree's leaves"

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
