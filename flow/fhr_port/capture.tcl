# Capture column: the port bus's 36 capture flops in a fence against their pins. The fence
# keeps all other logic out, so that the forwarded-clock tree and the pin wires stay short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bus_edge $flow_bus_edge($design)

# Capture flops: the flops whose D a port-bus pin reaches through at most three gates,
# such as those of the synchronous reset
set bus_ports [concat rx_valid rx_start [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} { string cat "rx_data\[" $i "\]" }]]
set capture {}
set pin_low 1e12
set pin_high -1e12
foreach port $bus_ports {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$bus_edge in {bottom top}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_low [expr {min($pin_low, $along)}]
  set pin_high [expr {max($pin_high, $along)}]
  set nets [list [$bterm getNet]]
  set front $nets
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match SDF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
            lappend next [$output getNet]
            lappend nets [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  set found 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend capture [$iterm getInst]
        incr found
      }
    }
  }
  if {$found != 2} {
    puts "Error: $port reaches $found flops, not one on each clock edge"
    exit 1
  }
}
if {[llength $capture] != 36} {
  puts "Error: found [llength $capture] capture flops on the port bus, not 36"
  exit 1
}

# Fence from the first to the last bus pin, deep enough for the flops at the set fill
set flop_area 0.0
foreach inst $capture {
  set master [$inst getMaster]
  set flop_area [expr {$flop_area + double([$master getWidth]) * [$master getHeight]}]
}
set margin [expr {round($flow_capture_margin * $dbu)}]
set low [expr {$pin_low - $margin}]
set high [expr {$pin_high + $margin}]
set depth [expr {$flop_area / $flow_capture_fill / ($high - $low)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
switch $bus_edge {
  bottom {
    set depth [expr {int(ceil($depth / $row_height)) * $row_height}]
    set fence [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]
  }
  top {
    set depth [expr {int(ceil($depth / $row_height)) * $row_height}]
    set fence [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]]
  }
  left {
    set depth [expr {int(ceil($depth / $site_width)) * $site_width}]
    set fence [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
  }
  right {
    set depth [expr {int(ceil($depth / $site_width)) * $site_width}]
    set fence [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]
  }
}

set region [odb::dbRegion_create $block capture_column]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region capture_column]
foreach inst $capture {
  $group addInst $inst
}

# The forwarded clock's mux stands in the column too, so that the pin, the mux and the
# capture flops' own clock buffer lie within a few microns
set clock_mux_cells 0
foreach inst [$block getInsts] {
  if {[string match $flow_capture_clock_mux [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    $group addInst $inst
    incr clock_mux_cells
  }
}
if {$clock_mux_cells == 0} {
  puts "Error: no cell of $flow_capture_clock_mux"
  exit 1
}
puts [format "capture column: %d flops in %.3f x %.3f um" [llength $capture] \
  [expr {double([lindex $fence 2] - [lindex $fence 0]) / $dbu}] [expr {double([lindex $fence 3] - [lindex $fence 1]) / $dbu}]]
