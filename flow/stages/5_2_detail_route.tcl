# Detailed routing, antennas cured by the router, and the violations left
source [file join [file dirname [info script]] load.tcl]
load_stage

global_route -congestion_iterations 100
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

report_stage
save_stage
