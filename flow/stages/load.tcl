# Shared by every stage: read the kit, the level's settings and the previous stage, and save a stage

foreach name {DESIGN LEVEL STAGE STAGE_IN STAGE_OUT FLOW_SETTINGS LIBS LEFS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
source $::env(FLOW_SETTINGS)

proc load_stage {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_verilog $::env(STAGE_IN)
    link_design $::design
  } else {
    read_db $::env(STAGE_IN)
  }
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power-grid analysis on a grid
  # that reaches them; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_dont_use $::flow_dont_use
  if {[llength [[ord::get_db_block] getRows]]} {
    set_routing_layers -signal $::flow_min_layer-$::flow_max_layer -clock $::flow_min_clock_layer-$::flow_max_layer
  }
}

proc save_stage {} {
  set out $::env(STAGE_OUT)
  write_db $out.odb.tmp
  write_def $out.def
  write_verilog $out.v
  file rename -force $out.odb.tmp $out.odb
}

# Cell count and utilization over the rows, which also suit a core that is no rectangle
proc report_stage {} {
  set block [ord::get_db_block]
  set core_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  if {$core_area > 0} {
    puts [format "stage %s: %d cells, utilization %.1f%%" $::env(STAGE) $cells [expr {100.0 * $cell_area / $core_area}]]
  }
}
