# Timing ECO on the routed database: repair on extracted parasitics, then route the changes
source [file join [file dirname [info script]] load.tcl]
load_stage

extract_for_timing $::env(STAGE_OUT).before.spef
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow_eco_setup_margin
repair_timing -hold -hold_margin $flow_eco_hold_margin
# Hold buffers go in after the slew repair, and sign-off's extraction reads a few percent
# slower than this one: repair slews again with a margin
repair_design -slew_margin $flow_eco_slew_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
report_stage
save_stage 0

# Extraction drops the router's patches, so it comes after the database is saved
extract_for_timing $::env(STAGE_OUT).spef
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
commit_stage
