# Clock ECO on the routed database: the latest sinks of core_clk in the top are brought under
# the insertion limit by moving clock cells on their paths to a faster threshold voltage.
#
# The tree builder balances the top's sinks to the partitions' registers, whose clock runs
# through the partition pin and the partition's own tree, so the top's sinks sit some 560 ps
# after the root. Its estimate of the latest sink is 20 to 25 ps short of the routed
# layout's where a branch's wires came out longer than planned (run r021: 582 ps estimated,
# 607 ps routed, at a register of a link FIFO row behind its clock gate). The specification
# bounds insertion at 595 ps and skew within a level at 80 ps, at SS.
#
# A cell of another threshold voltage has the same outline and pins, so the swap needs no
# placement or routing. Each round takes the latest sink, tries each cell on its path below
# the clock mux at the next faster flavour, keeps the one that moves the sink most, and times
# again the sinks that share the cell's driver. A cell whose branch holds a sink within
# flow_eco_clock_floor_guard of the earliest top sink is left alone, so that the top's skew
# does not grow at its early end. The stage fails if a sink stays over the limit.
source [file join [file dirname [info script]] load.tcl]
load_stage

extract_for_timing $::env(STAGE_OUT).before.spef

foreach name {flow_eco_clock_latest flow_eco_clock_skew flow_eco_clock_floor_guard flow_eco_clock_rounds flow_clock_mux_pattern} {
  if {![info exists $name]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set block [ord::get_db_block]
set db [ord::get_db]

proc slow_arrival {pin} {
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

# Faster flavour of a master: RVT to LVT to SLVT
proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} {
    return {}
  }
  if {[$::db findMaster $base$next] eq "NULL"} {
    return {}
  }
  return $base$next
}

# Clock cell driving a net, if the net belongs to the tree below the clock mux
proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match $::flow_clock_mux_pattern [$inst getName]]} {
    return {}
  }
  if {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    return $inst
  }
  return {}
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

# Sinks: the top's register clock pins and SRAM clock pins on core_clk, each with its path
# of clock cells up to the mux
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
set sink_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} continue
  if {[get_property $cell ref_name] in $partition_masters} continue
  lappend sink_pins [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend sink_pins "[$inst getName]/$flow_sram_clock_pin"
  }
}
array set latency {}
array set path {}
array set under {}
array set parent {}
foreach pin $sink_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "Error: no pin $pin in the database"
    exit 1
  }
  set cells {}
  set net [$iterm getNet]
  while {$net ne "" && $net ne "NULL"} {
    set inst [clock_driver $net]
    if {$inst eq ""} break
    set name [$inst getName]
    lappend cells $name
    lappend under($name) $pin
    set net [clock_input $inst]
    if {$net ne ""} {
      set above [clock_driver $net]
      set parent($name) [expr {$above eq "" ? "" : [$above getName]}]
    }
  }
  set path($pin) $cells
  set value [slow_arrival [get_pins $pin]]
  if {$value eq ""} {
    puts "Error: core_clk does not reach $pin"
    exit 1
  }
  set latency($pin) $value
}
puts "clock eco: [llength $sink_pins] sinks, [array size under] clock cells below the mux"

proc extremes {} {
  set low {}
  set high {}
  foreach pin [array names ::latency] {
    if {$low eq "" || $::latency($pin) < [lindex $low 1]} {
      set low [list $pin $::latency($pin)]
    }
    if {$high eq "" || $::latency($pin) > [lindex $high 1]} {
      set high [list $pin $::latency($pin)]
    }
  }
  return [list $low $high]
}
lassign [extremes] low high
puts [format "clock eco: before, earliest %.1f ps at %s, latest %.1f ps at %s" [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
set floor [expr {[lindex $low 1] + $flow_eco_clock_floor_guard}]
set setup_floor [expr {min([worst_slack -max], $flow_eco_setup_margin)}]
set hold_floor [expr {min([worst_slack -min], $flow_eco_hold_margin)}]
puts [format "clock eco: setup kept at %.2f ps or more, hold at %.2f ps or more" $setup_floor $hold_floor]

proc branch_floor {name} {
  set least 1e9
  foreach pin $::under($name) {
    set least [expr {min($least, $::latency($pin))}]
  }
  return $least
}

set swaps {}
set stuck {}
for {set round 0} {$round < $flow_eco_clock_rounds} {incr round} {
  # Latest sink that a swap can still move
  set worst {}
  foreach pin [array names latency] {
    if {$pin in $stuck} continue
    if {$worst eq "" || $latency($pin) > $latency($worst)} {
      set worst $pin
    }
  }
  if {$worst eq "" || $latency($worst) <= $flow_eco_clock_latest} break
  set trials {}
  foreach name $path($worst) {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [faster_master $from]
    if {$to eq ""} continue
    if {[branch_floor $name] < $floor} continue
    replace_cell $name $to
    set gain [expr {$latency($worst) - [slow_arrival [get_pins $worst]]}]
    replace_cell $name $from
    if {$gain > 0.5} {
      lappend trials [list $gain $name $from $to]
    }
  }
  # The best swap that keeps setup and hold where they were, or inside the ECO's margins
  set best {}
  foreach trial [lsort -real -decreasing -index 0 $trials] {
    lassign $trial gain name from to
    replace_cell $name $to
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      set best [lrange $trial 1 end]
      break
    }
    replace_cell $name $from
  }
  if {$best eq ""} {
    lappend stuck $worst
    continue
  }
  lassign $best name from to
  lappend swaps $best
  # The swap moves the cell's branch and, by its input pin, the branches beside it
  set moved $under($name)
  if {[info exists parent($name)] && $parent($name) ne ""} {
    set moved $under($parent($name))
  }
  foreach pin $moved {
    set latency($pin) [slow_arrival [get_pins $pin]]
  }
  puts [format "clock eco: round %d %s %s -> %s, %s now %.1f ps" $round $name $from $to $worst $latency($worst)]
}

# Earliest sinks: while the top's skew is over its target, the earliest sink's clock cells
# are tried at the next slower flavour, and the swap that moves it most is kept when no sink
# of the cell's branch passes the latest sink and setup and hold keep their floors.
# Behind a clock gate the builder balances coarsely, and in run r024 a release engine
# buffer row stood 97 ps before the latest top sink.
proc slower_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  set next [dict get {SL L L R R {}} $flavour]
  if {$next eq ""} {
    return {}
  }
  if {[$::db findMaster $base$next] eq "NULL"} {
    return {}
  }
  return $base$next
}

proc branch_ceiling {name} {
  set latest {}
  foreach pin $::under($name) {
    if {$latest eq "" || $::latency($pin) > $::latency($latest)} {
      set latest $pin
    }
  }
  return $latest
}

set early_swaps 0
set early_stuck {}
lassign [extremes] low high
puts [format "clock eco: latest sinks done, earliest %.1f ps at %s, latest %.1f ps at %s" [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
for {set round 0} {$round < $flow_eco_clock_rounds} {incr round} {
  lassign [extremes] low high
  if {[lindex $high 1] - [lindex $low 1] <= $flow_eco_clock_skew} break
  # Only the earliest sink sets the skew: once it cannot move, the loop ends
  set early [lindex $low 0]
  if {$early in $early_stuck} break
  set trials {}
  foreach name $path($early) {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [slower_master $from]
    if {$to eq ""} continue
    set ceiling_pin [branch_ceiling $name]
    replace_cell $name $to
    set gain [expr {[slow_arrival [get_pins $early]] - $latency($early)}]
    set ceiling [slow_arrival [get_pins $ceiling_pin]]
    replace_cell $name $from
    if {$gain > 0.5 && $ceiling <= [lindex $high 1]} {
      lappend trials [list $gain $name $from $to]
    }
  }
  set best {}
  foreach trial [lsort -real -decreasing -index 0 $trials] {
    lassign $trial gain name from to
    replace_cell $name $to
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      set best [lrange $trial 1 end]
      break
    }
    replace_cell $name $from
  }
  if {$best eq ""} {
    puts [format "clock eco: early round %d, no swap moves %s (%.1f ps): %d cells tried, %d under the insertion target" $round $early $latency($early) [llength $path($early)] [llength $trials]]
    lappend early_stuck $early
    continue
  }
  lassign $best name from to
  lappend swaps $best
  incr early_swaps
  set moved $under($name)
  if {[info exists parent($name)] && $parent($name) ne ""} {
    set moved $under($parent($name))
  }
  foreach pin $moved {
    set latency($pin) [slow_arrival [get_pins $pin]]
  }
  puts [format "clock eco: early round %d %s %s -> %s, %s now %.1f ps, latest %.1f ps" $round $name $from $to $early $latency($early) [lindex $high 1]]
}

lassign [extremes] low high
puts [format "clock eco: after %d swaps (%d of them slower), earliest %.1f ps at %s, latest %.1f ps at %s" [llength $swaps] $early_swaps [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
report_worst_slack -max
report_worst_slack -min
report_stage
if {[lindex $high 1] > $flow_eco_clock_latest} {
  puts [format "Error: %s stays at %.1f ps, over %.1f ps" [lindex $high 0] [lindex $high 1] $flow_eco_clock_latest]
  exit 1
}
if {[lindex $high 1] - [lindex $low 1] > $flow_eco_clock_skew} {
  puts [format "Error: the top's skew stays at %.1f ps, over %.1f ps" [expr {[lindex $high 1] - [lindex $low 1]}] $flow_eco_clock_skew]
  exit 1
}
save_stage
