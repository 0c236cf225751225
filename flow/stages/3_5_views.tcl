# Abstract, or the timing view of one corner, of a hardened level from its legal placement
source [file join [file dirname [info script]] load.tcl]

foreach name {VIEW VIEW_TEST_MODE VIEW_RESETS} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
set view $::env(VIEW)
set view_out $::env(STAGE_OUT)

# Constraints: a copy of the level's SDC files without set_driving_cell. The view would
# otherwise count the driving cell's delay into every arc, and the parent adds its own.
set sdc_dir ${view_out}_${view}_sdc
file delete -force $sdc_dir
file mkdir $sdc_dir
set removed 0
foreach source_file [glob -nocomplain [file join [file dirname $flow_sdc] $::env(LEVEL)_*.sdc]] {
  set in [open $source_file]
  set out [open [file join $sdc_dir [file tail $source_file]] w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr removed
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}
set flow_sdc [file join $sdc_dir [file tail $flow_sdc]]
if {![file exists $flow_sdc]} {
  puts "Error: no copy of the level's constraints in $sdc_dir"
  exit 1
}
puts "view $view: $removed set_driving_cell lines left out of $sdc_dir"

load_stage
if {[llength [get_cells -quiet FILLER*]] || [llength [get_cells -quiet DECAP*]]} {
  extract_for_timing ${view_out}_$view.spef
} else {
  estimate_parasitics -placement
}

# Abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_out.lef.tmp
  file rename -force $view_out.lef.tmp $view_out.lef
  exit 0
}

# Timing view of this corner, with the test controls free as in the flow's constraints
set library ${view_out}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $library.merged

# The reset pins' arcs come from functional mode. With the test controls free, a reset pin's
# setup is that of the synchronizers' test bypass into every register, a path that only runs
# in test mode at scan speed. It would charge the parent's reset wire against the functional
# bound of one period, and the view cannot carry both modes.
set_case_analysis 0 [get_ports $::env(VIEW_TEST_MODE)]
write_timing_model -library_name ${design}_$view -cell_name $design $library.functional

# Text of a pin group, from its opening line to its closing brace
proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  return {}
}

set in [open $library.merged]
set merged [read $in]
close $in
set in [open $library.functional]
set functional [read $in]
close $in
foreach pin $::env(VIEW_RESETS) {
  set target [pin_group $merged $pin]
  set source [pin_group $functional $pin]
  if {$target eq {} || $source eq {}} {
    puts "Error: no pin group for $pin in the timing view"
    exit 1
  }
  puts "view $view: $pin takes its arcs from functional mode"
  set merged [string replace $merged {*}$target [string range $functional {*}$source]]
}
set out [open $library.tmp w]
puts -nonewline $out $merged
close $out
file delete $library.merged $library.functional
file rename -force $library.tmp $library
