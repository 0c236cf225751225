# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] load.tcl]
load_stage

global_placement -timing_driven -density $flow_place_density

report_stage
save_stage
