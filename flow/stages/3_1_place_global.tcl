# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] load.tcl]
load_stage

# A buffer on every port that switches, so that the outside sees one known load and driver
buffer_ports -inputs -outputs -buffer_cell $flow_port_buffer

# Repair must neither remove a port buffer nor turn it into an inverter
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} continue
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  incr kept
}
puts "port buffers: $kept kept from repair"

global_placement -timing_driven -density $flow_place_density

# Legal positions for the stitching and the repair estimates: the global placer leaves some
# cells in blockages and fences, which only the detailed placer clears
detailed_placement

report_stage
save_stage
