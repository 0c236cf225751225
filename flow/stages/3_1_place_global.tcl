# First global placement, timing driven, before the chains are stitched
source [file join [file dirname [info script]] load.tcl]
load_stage

global_placement -timing_driven -density $flow_place_density

# Every endpoint constrained, and no port left without a delay
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

report_stage
save_stage
