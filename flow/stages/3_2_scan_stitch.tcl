# Scan chains by location: the core is cut into as many vertical strips as chains, each with
# the same number of flops, and each strip is walked in a serpentine of horizontal bands.
# Falling-edge flops lead their chain, so that no bit is lost where a chain changes edge.
source [file join [file dirname [info script]] load.tcl]
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set kept_buffers {}
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set chains $flow_scan_chains
set band [expr {round(5.4 * $dbu)}]

# The clock mux or gate that drives a flop, through the clock gates and buffers before it
proc clock_source {inst} {
  set term [$inst findITerm CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set term [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set term [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]

  # Serpentine: bands bottom to top, alternately left to right and right to left
  set keyed {}
  foreach flop $strip {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set falling {}
  set rising {}
  foreach inst $ordered {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  # A chain starts on a flop behind the named clock mux where it can, so that in functional
  # mode its scan input meets only that clock's registers and crosses into no other domain
  if {[info exists flow_scan_first_clock]} {
    set group [expr {[llength $falling] ? "falling" : "rising"}]
    set members [set $group]
    set start 0
    while {$start < [llength $members] && ![string match $flow_scan_first_clock [clock_source [lindex $members $start]]]} {
      incr start
    }
    if {$start == [llength $members]} {
      puts "Warning: chain $chain has no $group-edge flop behind $flow_scan_first_clock to start on"
    } elseif {$start > 0} {
      set $group [concat [list [lindex $members $start]] [lreplace $members $start $start]]
    }
  }
  set ordered [concat $falling $rising]

  # No chain may end on a flop that must not drive a port, such as a synchronizer's first stage
  set end [expr {[llength $ordered] - 1}]
  while {$end > 0 && [regexp $flow_scan_not_last [[lindex $ordered $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $ordered] - 1} {
    set ordered [concat [lrange $ordered 0 $end-1] [lrange $ordered $end+1 end] [list [lindex $ordered $end]]]
  }

  # Scan input port to the first SI
  set port [expr {$flow_scan_first_port + $chain}]
  set in_term [$block findBTerm "$flow_scan_in\[$port\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$flow_scan_in\[$port\]"]
    $in_term connect $net
  }
  # Behind the port's own buffer, or one made here for a port that drove nothing before
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [$db findMaster $flow_port_buffer] "scan_in_buffer_$port"]
    set box [[lindex [$in_term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm Y] connect $net
    lappend kept_buffers $buffer
  } else {
    puts "Error: $flow_scan_in\[$port\] already drives [llength $loads] pins"
    exit 1
  }
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $net
    }
  }

  # Last QN to the scan output port, or to the port's own buffer, in place of its tie cell
  set out_term [$block findBTerm "$flow_scan_out\[$port\]"]
  set target $out_term
  set port_net [$out_term getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set target [[$driver getInst] findITerm A]
    }
  }
  set tie_net [$target getNet]
  $target disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set others {}
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if {[llength $others] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
  if {$target eq $out_term} {
    # A tied port has no buffer of its own yet: give it one at the pin
    set buffer [odb::dbInst_create $block [$db findMaster $flow_port_buffer] "scan_out_buffer_$port"]
    set box [[lindex [$out_term getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$port"]
    [$buffer findITerm Y] connect $net
    lappend kept_buffers $buffer
  }
  $target connect $net

  set chain_list($chain) $ordered
  puts [format "scan chain %d: %d flops, %d falling-edge" $chain [llength $ordered] [llength $falling]]
}

global_connect
detailed_placement

# Repair must keep the buffers made here, once every pin of theirs is joined
foreach buffer $kept_buffers {
  $buffer setDoNotTouch 1
}

# Chain order for the shift simulation: one line a flop, chain number and instance
set handle [open $::env(STAGE_OUT).chains w]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach inst $chain_list($chain) {
    puts $handle "$chain [$inst getName]"
  }
}
close $handle

# With the scan inputs joined, every endpoint must be constrained. An endpoint that only a
# maximum delay from an asynchronous input times, such as a reset synchronizer's first
# stage, counts as constrained, as it does at sign-off.
check_setup -verbose -no_clock -loops -generated_clocks
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set open {}
foreach line [split $listing "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set endpoint [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  with_output_to_variable paths { report_checks -to $endpoint -format end }
  if {![string match "*group path delay*" $paths]} {
    lappend open $name
  }
}
if {[llength $open]} {
  puts "Error: [llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  exit 1
}

report_stage
save_stage
