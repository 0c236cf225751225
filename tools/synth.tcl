# Synthesis of one level, run as: gatesyn tools/synth.tcl
# Inputs come from the environment, set by mk/flow.mk through tools/tools.mk.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 1
  }
  return $::env($name)
}

set top [need SYNTH_TOP]
set out_dir [need SYNTH_OUT_DIR]
set file_list [need SYNTH_FILE_LIST]
set sdc [need SYNTH_SDC]
set threads [need SYNTH_THREADS]
file mkdir $out_dir

set_thread_count $threads

# Slow corner, every flavour; LVT first sets the units
foreach lib [need SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [need SYNTH_LEFS] {
  read_lef $lef
}

# Cells that synthesis must not pick:
#  - sub-unit drive cells, as the platform bars them for pin access
#  - scan flops, which the layout swaps in after the floorplan
#  - flops with a Q output or asynchronous set and clear, which have no scan twin
#  - flops and latches outside LVT, the base flavour for sequential cells
# Clock gates come only from the RTL, which names its cell.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Sources
set sources {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $handle
set read_options {}
if {[info exists ::env(SYNTH_INCLUDE)]} {
  foreach dir $::env(SYNTH_INCLUDE) { lappend read_options -include $dir }
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) { lappend read_options -parameter $assignment }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) { lappend read_options -blackbox $module }
}
read_rtl -top $top {*}$read_options {*}$sources

# Clock wrappers are built alone, so that no inversion or enable merges into a clock path
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

# Registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates come from the RTL wrapper alone
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/synth.v
write_register_record $out_dir/registers.tsv

# Cells by threshold flavour
array set by_flavour {L 0 R 0 SL 0 other 0}
array set seq_by_flavour {L 0 R 0 SL 0 other 0}
set total 0
set sequential 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { set flavour other }
  incr by_flavour($flavour)
  incr total
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    incr seq_by_flavour($flavour)
    incr sequential
  }
}
set handle [open $out_dir/vt.txt w]
puts $handle [format "%-8s %8s %7s %11s" flavour cells share sequential]
foreach flavour {L R SL other} {
  set share [expr {$total ? 100.0 * $by_flavour($flavour) / $total : 0.0}]
  puts $handle [format "%-8s %8d %6.1f%% %11d" $flavour $by_flavour($flavour) $share $seq_by_flavour($flavour)]
}
puts $handle [format "%-8s %8d %7s %11d" total $total "" $sequential]
close $handle
puts [read [set handle [open $out_dir/vt.txt r]]]
close $handle
