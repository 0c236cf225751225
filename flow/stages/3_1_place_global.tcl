# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] load.tcl]
load_stage

# A buffer on every port that switches, so that the outside sees one known load and driver
buffer_ports -inputs -outputs -buffer_cell $flow_port_buffer

# Ports that only meet a hardened block's pins keep their direct wire: the block buffers its
# own pins, and a second buffer would be placed away from the straight route
set unbuffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} continue
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set far_net [expr {$input eq $port_net ? $output : $input}]
  set others {}
  foreach iterm [$far_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0 || [llength [$far_net getBTerms]]} continue
  set blocks_only 1
  foreach iterm $others {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      set blocks_only 0
    }
  }
  if {!$blocks_only} continue
  odb::dbInst_destroy $buffer
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $far_net
  incr unbuffered
}
puts "port buffers: $unbuffered left out in front of hardened blocks"

global_placement -timing_driven -density $flow_place_density

# Legal positions for the stitching and the repair estimates: the global placer leaves some
# cells in blockages and fences, which only the detailed placer clears
detailed_placement

report_stage
save_stage
