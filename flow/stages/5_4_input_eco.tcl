# Setup ECO for the top's input ports on the routed database. A port budget counts from the
# mean clock arrival of the layout, and in the whole block the partitions' own trees put that
# mean later than the top's registers alone do, so a path from an input port to a top
# register has less time in the block than in this stage's timing. In run r018 the flat
# timing of m_axis_tready into the release engine was 24.5 ps worse than the top's (14.9 ps
# of reference arrival, the rest path and capture), so this repair takes the inputs'
# late budgets that much tighter, with the ECO's margin on top.
source [file join [file dirname [info script]] load.tcl]
load_stage

extract_for_timing $::env(STAGE_OUT).before.spef
set input_margin 25
set block_outside [at_mean_arrival core_clk]
set_input_delay {*}$block_outside -max [expr {385 + $input_margin}] -add_delay [get_ports {tod[*]}]
set_input_delay {*}$block_outside -max [expr {480 + $input_margin}] -add_delay [get_ports m_axis_tready]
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
