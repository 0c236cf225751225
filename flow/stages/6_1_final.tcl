# Fillers, the routed views and the parasitics of the finished layout
source [file join [file dirname [info script]] load.tcl]
load_stage

filler_placement $flow_fill_cells
global_connect
check_placement -verbose

# The database and DEF are saved ahead of extraction, which drops the router's patches
report_stage
save_stage 0

set final $::env(STAGE_OUT)
extract_for_timing $final.spef
write_sdc $final.sdc

set report $final.timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
commit_stage
