# Setup ECO for the top's input ports on the routed database. Sign-off takes a port budget
# from the mean clock arrival of the layout it reads: the top's registers in the top's own
# run, every register of the block in flat timing, where the partitions' trees put the mean
# later. This repair takes both budgets after extraction, with the partitions' registers
# counted from their views' clock summaries.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] block_reference.tcl]
load_stage

extract_for_timing $::env(STAGE_OUT).before.spef
set block_outside [at_mean_arrival core_clk]
set_block_budgets $block_outside [block_reference_offsets $block_outside] $flow_eco_budget_margin
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin $flow_eco_setup_margin
repair_timing -hold -hold_margin $flow_eco_hold_margin
# The hold buffers of this repair sit on the crossbar's long wires into the banks' data pins,
# where sign-off's extraction read one slew 5% over the limit with the route ECO's margin
repair_design -slew_margin [expr {3 * $flow_eco_slew_margin}]
# The slew repair does not look at setup, and in run r024 it strung four small buffers
# on a long net of the release engine's beat path (-45 ps after routing), so setup is
# repaired again over its buffers
repair_timing -setup -setup_margin $flow_eco_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
report_stage
save_stage 0

extract_for_timing $::env(STAGE_OUT).spef
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
commit_stage
