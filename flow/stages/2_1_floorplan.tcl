# Die, core, rows, tracks and pins
source [file join [file dirname [info script]] load.tcl]
load_stage

# Die and core: the level's own script, or the starting utilization alone
if {[info exists flow_floorplan_tcl]} {
  source $flow_floorplan_tcl
} else {
  initialize_floorplan -utilization [expr {100.0 * $flow_utilization}] -aspect_ratio 1 \
    -core_space $flow_core_margin -site $flow_site
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $flow_min_layer-$flow_max_layer -clock $flow_min_clock_layer-$flow_max_layer

# Pins
if {[info exists flow_pins_tcl]} {
  source $flow_pins_tcl
}

report_stage
save_stage
