# Port budgets of the top's ECOs against the two means that sign-off takes them from: the
# top's registers alone (the top's own run, with partition views) and every register of the
# block (flat timing). Sourced by the top's ECO stages after extraction.

# Offsets of the top's and the block's mean core_clk arrival from the reference pin, in ps,
# as {corner {top block}}, for any core_clk register as the reference pin. The
# constraints pick theirs before extraction, away from both means. Each partition view's clock
# summary, beside its Liberty file, gives its registers' count and mean arrival from its
# clock pin, which the block's mean adds to the arrival at that pin.
proc block_reference_offsets {reference} {
  set sinks [::clock_arrival::sinks core_clk]
  set pin [lindex $reference [expr {[lsearch -exact $reference -reference_pin] + 1}]]
  set libraries(slow) $::env(LIBS)
  set libraries(fast) [expr {[info exists ::env(LIBS_FAST)] ? $::env(LIBS_FAST) : {}}]
  set offsets {}
  dict for {corner pins} $sinks {
    if {![dict exists $pins $pin]} {
      puts "Error: the reference pin is not a core_clk register at the $corner corner"
      exit 1
    }
    set count [dict size $pins]
    set top_mean [::clock_arrival::mean $pins]
    set sum [expr {$count * $top_mean}]
    foreach inst [get_cells -quiet u_port_*] {
      set master [get_property $inst ref_name]
      set summary {}
      foreach library $libraries($corner) {
        if {[string match */${master}_*.lib $library]} {
          set summary [file rootname $library].clock
        }
      }
      if {$summary eq {} || ![file exists $summary]} {
        puts "Error: no clock summary of $master at the $corner corner"
        exit 1
      }
      set in [open $summary]
      lassign [gets $in] clock registers inside
      close $in
      set clock_pin [get_pins [get_full_name $inst]/core_clk]
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $clock_pin]
      set at [string first "(core_clk ^) r " $text]
      if {$at < 0 || [scan [string range $text $at+15 end] %f:%f early late] != 2} {
        puts "Error: no core_clk arrival at [get_full_name $clock_pin] at the $corner corner"
        exit 1
      }
      set sum [expr {$sum + $registers * (($early + $late) / 2 + $inside)}]
      incr count $registers
    }
    set block_mean [expr {$sum / $count}]
    set at_reference [dict get $pins $pin]
    dict set offsets $corner [list [expr {$top_mean - $at_reference}] [expr {$block_mean - $at_reference}]]
    puts [format "block reference, %s: mean arrival %.1f ps over %d registers, reference pin %.1f ps, top mean %.1f ps" \
      $corner $block_mean $count $at_reference $top_mean]
  }
  return $offsets
}

# Budgets of a port against both means, with the ECO's margin. Inputs arrive later and
# outputs are wanted earlier when the mean is later, so setup takes the later mean at the
# slow corner and hold the earlier one (inputs) or the later one (outputs) at the fast corner.
proc set_block_budgets {reference offsets margin} {
  lassign [dict get $offsets slow] slow_top slow_block
  lassign [dict get $offsets fast] fast_top fast_block
  set late [expr {max($slow_top, $slow_block)}]
  set early [expr {min($slow_top, $slow_block)}]
  set hold_input [expr {min($fast_top, $fast_block)}]
  set hold_output [expr {max($fast_top, $fast_block)}]
  set stream [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
  set_input_delay {*}$reference -max [expr {385 + $late + $margin}] -add_delay [get_ports {tod[*]}]
  set_input_delay {*}$reference -max [expr {480 + $late + $margin}] -add_delay [get_ports m_axis_tready]
  set_output_delay {*}$reference -max [expr {480 - $early + $margin}] -add_delay $stream
  set_input_delay {*}$reference -min [expr {$hold_input - $margin}] -add_delay [get_ports {tod[*] m_axis_tready}]
  set_output_delay {*}$reference -min [expr {-$hold_output - $margin}] -add_delay $stream
  puts [format "block budgets: inputs %+.1f ps late and %+.1f ps early, outputs %+.1f ps late and %+.1f ps early, margin %.1f ps" \
    $late $hold_input $early $hold_output $margin]
}
