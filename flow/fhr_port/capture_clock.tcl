# Capture flops on a buffer of their own, straight from the forwarded clock's mux. The tree
# that the builder balances over the whole domain would give them about 100 ps more latency
# than the port bus allows, while the rest of the domain is only timed against them.

set block [ord::get_db_block]
set region [$block findRegion capture_column]
set capture {}
foreach inst [[lindex [$region getGroups] 0] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend capture $inst
  }
}

# Root of the domain's tree: back from a capture flop through the tree's buffers
set net [[[lindex $capture 0] findITerm CLK] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "Error: clock net [$net getName] has no driver"
    exit 1
  }
  set inst [$driver getInst]
  if {![string match clkbuf* [$inst getName]]} break
  set net [[$inst findITerm A] getNet]
}
puts "capture clock from [$net getName], driven by [$inst getName]"

# New buffer at the flops' centre
set x 0
set y 0
foreach flop $capture {
  lassign [$flop getLocation] fx fy
  incr x $fx
  incr y $fy
}
set x [expr {$x / [llength $capture]}]
set y [expr {$y / [llength $capture]}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow_capture_clock_buffer] capture_clock_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[lindex [$region getGroups] 0] addInst $buffer
set capture_net [odb::dbNet_create $block capture_clock]
$capture_net setSigType CLOCK
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $capture_net

# Move the flops over, and drop tree buffers that are left without loads
set old_nets {}
foreach flop $capture {
  set iterm [$flop findITerm CLK]
  set old [$iterm getNet]
  if {$old ni $old_nets} {
    lappend old_nets $old
  }
  $iterm disconnect
  $iterm connect $capture_net
}
set removed 0
while {[llength $old_nets]} {
  set old [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$old getITerms]] != 1} continue
  set driver [$old getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $old
  incr removed
  lappend old_nets $input
}

# The forwarded clock's port drives its mux alone, which sits at the pin: no buffer between
set port_net [[$block findBTerm $flow_capture_clock_port] getNet]
while {1} {
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} break
  set inst [[lindex $loads 0] getInst]
  if {![string match clkbuf* [$inst getName]]} break
  set next [[$inst findITerm Y] getNet]
  set moved {}
  foreach iterm [$next getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $next
  incr removed
}

global_connect
detailed_placement
puts "capture clock: [llength $capture] flops on capture_clock_buffer, $removed tree buffers removed"
