# Global routing, and repair on its parasitics
source [file join [file dirname [info script]] load.tcl]
load_stage

if {[info exists flow_route_adjustments]} {
  foreach {layer adjustment} $flow_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $flow_setup_margin
repair_timing -hold -hold_margin $flow_hold_margin

# Route again where repair moved or added cells
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_stage
save_stage
