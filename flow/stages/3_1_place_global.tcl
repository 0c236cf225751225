# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] load.tcl]
load_stage

# A buffer on every port that switches, so that the outside sees one known load and driver
buffer_ports -inputs -outputs -buffer_cell $flow_port_buffer

global_placement -timing_driven -density $flow_place_density

# Legal positions for the stitching and the repair estimates: the global placer leaves some
# cells in blockages and fences, which only the detailed placer clears
detailed_placement

report_stage
save_stage
