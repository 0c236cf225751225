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

  # The writer blocks every layer over the die's bounding box. Where the die is not a
  # rectangle (the top's L), the part of the box outside it belongs to the parent, so we cut
  # it out of every obstruction.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set corners {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend corners {*}$point
  }
  set xs [lsort -integer -unique [lmap {x y} $corners {set x}]]
  set ys [lsort -integer -unique [lmap {x y} $corners {set y}]]

  # Parts of the box outside the die, on the grid of the die's corners
  set outside {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      set crossings 0
      foreach {ax ay} $corners {bx by} [concat [lrange $corners 2 end] [lrange $corners 0 1]] {
        if {$ax == $bx && $ax > $cx && min($ay, $by) < $cy && $cy < max($ay, $by)} {
          incr crossings
        }
      }
      if {$crossings % 2 == 0} {
        lappend outside [list $x0 $y0 $x1 $y1]
      }
    }
  }

  if {[llength $outside]} {
    set in [open $view_out.lef.tmp]
    set lines [split [read -nonewline $in] "\n"]
    close $in
    set out [open $view_out.lef.cut w]
    set in_obs 0
    set kept 0
    foreach line $lines {
      if {[string trim $line] eq "OBS"} {
        set in_obs 1
      } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*RECT\M} $line]} {
        set words [regexp -all -inline {\S+} [string trim $line " ;"]]
        if {[llength $words] != 5} {
          puts "Error: obstruction not a plain rectangle: $line"
          exit 1
        }
        set pieces [list [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        foreach cut $outside {
          lassign $cut cx0 cy0 cx1 cy1
          set remaining {}
          foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
              lappend remaining $piece
              continue
            }
            # Bands below and above the cut, then left and right of it
            set top [expr {min($y1, $cy1)}]
            set bottom [expr {max($y0, $cy0)}]
            foreach band [list [list $x0 $y0 $x1 $cy0] [list $x0 $cy1 $x1 $y1] \
                               [list $x0 $bottom $cx0 $top] [list $cx1 $bottom $x1 $top]] {
              lassign $band bx0 by0 bx1 by1
              if {$bx1 > $bx0 && $by1 > $by0} {
                lappend remaining $band
              }
            }
          }
          set pieces $remaining
        }
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach piece $pieces {
          puts $out "${indent}RECT  [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]] ;"
          incr kept
        }
        continue
      }
      puts $out $line
    }
    close $out
    file rename -force $view_out.lef.cut $view_out.lef.tmp
    puts "view $view: [llength $outside] parts of the bounding box outside the die left free, $kept obstruction rectangles"
  }
  file rename -force $view_out.lef.tmp $view_out.lef
  exit 0
}

# Timing view of this corner, with the test controls free as in the flow's constraints
set library ${view_out}_$view.lib

# Clock summary of this corner for the parent: the core_clk registers and their mean arrival
# from the clock pin. A view carries no register latency, so the parent adds this to the
# arrival at the pin when it takes port budgets from the mean arrival of the whole block.
set clock_sinks [::clock_arrival::sinks core_clk]
if {[dict size $clock_sinks] != 1} {
  puts "Error: no single-corner core_clk arrivals for the clock summary"
  exit 1
}
set clock_pins [lindex [dict values $clock_sinks] 0]
set clock_mean [::clock_arrival::mean $clock_pins]
set summary [open ${view_out}_$view.clock w]
puts $summary [format "core_clk %d %.3f" [dict size $clock_pins] $clock_mean]
close $summary
puts [format "view %s: core_clk %d registers, mean arrival %.1f ps" $view [dict size $clock_pins] $clock_mean]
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

# Table templates of a library by name, and the name of each template's axes
proc table_templates {text} {
  set templates {}
  set names {}
  foreach {whole name} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*\}} $text] {
    set axes [regsub -all {\s+} [string range $whole [string first "\{" $whole] end] " "]
    dict set templates $name [list $whole $axes]
    if {![dict exists $names $axes]} {
      dict set names $axes $name
    }
  }
  return [list $templates $names]
}

set in [open $library.merged]
set merged [read $in]
close $in
set in [open $library.functional]
set functional [read $in]
close $in

# Both models number their templates alike, but a number means other axes in each. A spliced
# table therefore takes the merged model's template of the same axes, or a copy of its own
# template under a new name.
lassign [table_templates $merged] merged_templates merged_names
lassign [table_templates $functional] functional_templates
set added {}
foreach pin $::env(VIEW_RESETS) {
  set target [pin_group $merged $pin]
  set source [pin_group $functional $pin]
  if {$target eq {} || $source eq {}} {
    puts "Error: no pin group for $pin in the timing view"
    exit 1
  }
  set group [string range $functional {*}$source]
  set spliced ""
  set last 0
  set renamed 0
  foreach {table reference} [regexp -all -inline -indices {\w+\((\w+)\)\s*\{\s*values} $group] {
    set name [string range $group {*}$reference]
    if {$name eq "scalar"} {
      continue
    }
    if {![dict exists $functional_templates $name]} {
      puts "Error: template $name of pin $pin is not in the functional model"
      exit 1
    }
    lassign [dict get $functional_templates $name] whole axes
    if {[dict exists $merged_templates $name] && [lindex [dict get $merged_templates $name] 1] eq $axes} {
      set merged_name $name
    } elseif {[dict exists $merged_names $axes]} {
      set merged_name [dict get $merged_names $axes]
    } else {
      set new_name functional_$name
      if {[dict exists $merged_templates $new_name]} {
        puts "Error: template $new_name is already in the timing view"
        exit 1
      }
      lappend added [regsub "\\($name\\)" $whole "($new_name)"]
      dict set merged_templates $new_name [list $whole $axes]
      dict set merged_names $axes $new_name
      set merged_name $new_name
    }
    if {$merged_name ne $name} {
      incr renamed
    }
    append spliced [string range $group $last [expr {[lindex $reference 0] - 1}]] $merged_name
    set last [expr {[lindex $reference 1] + 1}]
  }
  append spliced [string range $group $last end]
  puts "view $view: $pin takes its arcs from functional mode, $renamed tables on other template names"
  set merged [string replace $merged {*}$target $spliced]
}

# New templates go after the merged model's last one
if {[llength $added]} {
  set last_template [lindex [regexp -all -inline -indices {lu_table_template\(\w+\)\s*\{[^\}]*\}} $merged] end]
  set end [lindex $last_template 1]
  set merged "[string range $merged 0 $end]\n  [join $added "\n  "][string range $merged [expr {$end + 1}] end]"
}
puts "view $view: [llength $added] templates of the functional model added"
set out [open $library.tmp w]
puts -nonewline $out $merged
close $out
file delete $library.merged $library.functional
file rename -force $library.tmp $library
