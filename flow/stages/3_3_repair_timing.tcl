# Electrical and setup repair on the placement, with ideal clocks
source [file join [file dirname [info script]] load.tcl]
load_stage

estimate_parasitics -placement
repair_design
repair_timing -setup

report_worst_slack -max
report_tns
report_stage
save_stage
