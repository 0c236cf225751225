# Legal placement and the placed timing report
source [file join [file dirname [info script]] load.tcl]
load_stage

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $::env(STAGE_OUT).timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_stage
save_stage
