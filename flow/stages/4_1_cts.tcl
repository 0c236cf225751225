# Clock trees, then the constraints again so that port budgets follow the tree, then repair
source [file join [file dirname [info script]] load.tcl]
load_stage

# Clock wires are estimated on the layer that the trees are routed on
set_wire_rc -clock -layer $flow_clock_rc_layer

if {[info exists flow_cts_pre_tcl]} {
  source $flow_cts_pre_tcl
}

set cts_nets_args {}
if {[info exists cts_nets]} {
  set cts_nets_args [list -clk_nets $cts_nets]
}
set cts_timing_args {}
if {[info exists flow_cts_timing_driven] && !$flow_cts_timing_driven} {
  lappend cts_timing_args -no_timing
}
clock_tree_synthesis {*}$cts_nets_args {*}$cts_timing_args -root_buf $flow_cts_root_buf -buf_list $flow_cts_buffers \
  -max_skew $flow_cts_max_skew -sink_clustering_size $flow_cts_cluster_size \
  -sink_clustering_max_diameter $flow_cts_cluster_diameter

if {[info exists flow_cts_post_tcl]} {
  source $flow_cts_post_tcl
}

# Port delays count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $flow_setup_margin
repair_timing -hold -hold_margin $flow_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_stage
save_stage
