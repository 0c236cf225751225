# Capture of every port-bus lane in the flat design, sourced by flat_timing.tcl once the
# functional constraints are read

set lane_report [open $::env(LANE_REPORT).tmp w]
puts $lane_report "lane report, mode $mode, corner $corner"
puts $lane_report "columns lane port edge pin setup_ps hold_ps clock_ps data_ps data_minus_clock_ps"

# Worst path of each endpoint of one port, captured by the given clock: {name {slack delay pin}}.
# The delay runs from the port's arrival on the launching edge, the one less than half a
# period before the arrival at the pin. Path points are not used, because the router's timer
# refuses them after about a thousand path ends in one session.
proc port_paths {port clock side} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set starts {}
  foreach edge {rise fall} {
    set arrival [edge_arrival $port $clock $edge]
    if {[llength $arrival]} {
      lappend starts [lindex $arrival [expr {$side eq "max" ? 1 : 0}]]
    }
  }
  set found {}
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set delay {}
    foreach start $starts {
      if {$arrival >= $start && $arrival - $start < $half} {
        set delay [expr {$arrival - $start}]
      }
    }
    set endpoint [get_property $end endpoint]
    set pin [get_full_name $endpoint]
    if {$delay eq ""} {
      error "no launching edge of $clock at [get_full_name $port] fits the arrival $arrival at $pin"
    }
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [lindex [dict get $found $pin] 0]} {
      dict set found $pin [list $slack $delay $endpoint]
    }
  }
  return $found
}

for {set lane 0} {$lane < 8} {incr lane} {
  set clock rx_fwd_clk_$lane
  set ports {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend ports "rx_data\[$bit\]"
  }
  lappend ports "rx_start\[$lane\]" "rx_valid\[$lane\]"

  # Edge and clock pin of every register of the lane's clock
  set registers {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      dict set registers [get_full_name [get_cells -of_objects $pin]] [list $edge $pin]
    }
  }

  # Capture flops: each port must reach exactly one flop on each edge
  set flops {}
  foreach port $ports {
    set setup [port_paths [get_ports $port] $clock max]
    set hold [port_paths [get_ports $port] $clock min]
    set edges {}
    dict for {pin values} $setup {
      lassign $values setup_slack data_delay endpoint
      set instance [get_full_name [get_cells -of_objects $endpoint]]
      if {![dict exists $registers $instance] || ![dict exists $hold $pin]} {
        puts $lane_report "error lane $lane port $port reaches $pin, which is no register of $clock with both checks"
        continue
      }
      lassign [dict get $registers $instance] edge clock_pin
      lappend edges $edge
      set hold_slack [lindex [dict get $hold $pin] 0]
      set latency [clock_latency $clock_pin $clock $edge]
      lappend flops [list $port $edge $pin $setup_slack $hold_slack $latency $data_delay [expr {$data_delay - $latency}]]
    }
    if {[lsort $edges] ne {fall rise}} {
      puts $lane_report "error lane $lane port $port reaches capture flops on edges {$edges}, not one rise and one fall"
    }
  }

  foreach flop $flops {
    lassign $flop port edge pin setup_slack hold_slack latency data_delay difference
    puts $lane_report [format "flop %d %s %s %s %.3f %.3f %.3f %.3f %.3f" $lane $port $edge $pin \
      $setup_slack $hold_slack $latency $data_delay $difference]
  }

  # Lane figures
  puts $lane_report "figure lane_${lane}_capture_flops [llength $flops]"
  if {![llength $flops]} continue
  set by_setup [lindex [lsort -real -index 3 $flops] 0]
  set by_hold [lindex [lsort -real -index 4 $flops] 0]
  puts $lane_report [format "figure lane_%d_setup_ps %.3f %s" $lane [lindex $by_setup 3] [lindex $by_setup 2]]
  puts $lane_report [format "figure lane_%d_hold_ps %.3f %s" $lane [lindex $by_hold 4] [lindex $by_hold 2]]
  set latencies [lsort -real -index 5 $flops]
  puts $lane_report [format "figure lane_%d_insertion_ps %.3f %s" $lane [lindex $latencies end 5] [lindex $latencies end 2]]
  puts $lane_report [format "figure lane_%d_skew_ps %.3f %s %s" $lane \
    [expr {[lindex $latencies end 5] - [lindex $latencies 0 5]}] [lindex $latencies 0 2] [lindex $latencies end 2]]

  # Data-minus-clock spread over the 18 bits, on each capture edge apart
  set worst 0.0
  foreach edge {rise fall} {
    set differences [lsort -real [lmap flop $flops { if {[lindex $flop 1] ne $edge} continue; lindex $flop 7 }]]
    if {[llength $differences]} {
      set worst [expr {max($worst, [lindex $differences end] - [lindex $differences 0])}]
    }
  }
  puts $lane_report [format "figure lane_%d_spread_ps %.3f" $lane $worst]
}

puts $lane_report "end"
close $lane_report
file rename -force $::env(LANE_REPORT).tmp $::env(LANE_REPORT)
