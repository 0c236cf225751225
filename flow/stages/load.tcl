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
  # Hold is repaired at the fast corner as well, where the stage is given its views
  if {[info exists ::env(LIBS_FAST)] && $::env(LIBS_FAST) ne ""} {
    define_corners slow fast
    set ::flow_fast_corner 1
    foreach lib $::env(LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(LIBS_FAST) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIBS) {
      read_liberty $lib
    }
  }
  if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_verilog $::env(STAGE_IN)
    link_design $::design
  } else {
    read_db $::env(STAGE_IN)
  }
  # Behind a clock tree, port delays count from the tree's mean arrival
  set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::flow_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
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

# A stage that goes on after saving passes 0 and calls commit_stage at its end, so that the
# database only stands once every output of the stage does
proc save_stage {{commit 1}} {
  set out $::env(STAGE_OUT)
  write_db $out.odb.tmp
  write_def $out.def
  write_verilog $out.v
  if {$commit} {
    commit_stage
  }
}

proc commit_stage {} {
  set out $::env(STAGE_OUT)
  file rename -force $out.odb.tmp $out.odb
}

# Parasitics of the routed layout for the timer, which takes them from the SPEF
proc extract_for_timing {spef} {
  set options {}
  if {[info exists ::env(FLOW_EXTRACT_OPTIONS)]} {
    set options $::env(FLOW_EXTRACT_OPTIONS)
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$options
  write_spef $spef
  if {[info exists ::flow_fast_corner]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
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
