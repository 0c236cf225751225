# Well taps and end caps
source [file join [file dirname [info script]] load.tcl]
load_stage

tapcell -distance $flow_tap_distance -tapcell_master $flow_tap_cell -endcap_master $flow_tap_cell

report_stage
save_stage
