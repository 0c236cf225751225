# Objects placed or fenced before global placement, from the level's own script
source [file join [file dirname [info script]] load.tcl]
load_stage

if {[info exists flow_preplace_tcl]} {
  source $flow_preplace_tcl
}

report_stage
save_stage
