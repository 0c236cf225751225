# Hold ECO for the top's input ports on the routed database. Sign-off takes each port's hold
# budget from the mean clock arrival of the layout, and this flow's SDC times the chain inputs
# on scan_clk alone, so two hold relations are not repaired before this stage: the chain
# inputs against core_clk in functional mode (scan_in[30] into u_port_7 missed by 7.2 ps at
# TT after 5_4), and the functional inputs against scan_clk in shift mode at FF (m_axis_tready
# by 1.6 ps). Here both budgets take the ECO's hold margin below the mean arrival, and only
# paths under that margin get buffers.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] block_reference.tcl]
load_stage

extract_for_timing $::env(STAGE_OUT).before.spef
set core_side [at_mean_arrival core_clk]
set scan_side [at_mean_arrival scan_clk]
set hold_budget [expr {-$flow_eco_hold_margin}]
set_input_delay {*}$core_side -min $hold_budget -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -min $hold_budget -add_delay [get_ports {tod[*] m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]

# The input ECO's budgets against both means stay in force, so that the hold repair keeps
# setup on the paths from tod and m_axis_tready, and the stream outputs get their early
# budget against the later mean
set_block_budgets $core_side [block_reference_offsets $core_side] $flow_eco_budget_margin
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -hold_margin $flow_eco_hold_margin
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
