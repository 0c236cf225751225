# Top interfaces in functional timing, after clocks, case analysis and loads

# Port bus of each lane: DDR, centre-aligned on its own rx_fwd_clk, valid 170 ps either side
# of each edge. The half period is 643 ps, so data settles 473 ps after the opposite edge.
for {set port 0} {$port < 8} {incr port} {
  set lane {}
  for {set bit [expr {16 * $port}]} {$bit < 16 * $port + 16} {incr bit} {
    lappend lane "rx_data\[$bit\]"
  }
  lappend lane "rx_start\[$port\]" "rx_valid\[$port\]"
  set lane [get_ports $lane]
  set_input_delay -clock rx_fwd_clk_$port -min 170 $lane
  set_input_delay -clock rx_fwd_clk_$port -max 473 $lane
  set_input_delay -clock rx_fwd_clk_$port -clock_fall -min 170 -add_delay $lane
  set_input_delay -clock rx_fwd_clk_$port -clock_fall -max 473 -add_delay $lane
}

# Time of day from the timing unit
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 385 [get_ports {tod[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tod[*]}]

# Stream to the packet engine
set_input_delay {*}$core_outside -max 480 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set stream [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core_outside -max 480 $stream
set_output_delay {*}$core_outside -min 0 $stream

# APB3 on pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# The APB bridge crosses into core_clk by a request and acknowledge handshake through
# synchronizers. Bound each direction to one core period without clock latency, so that a
# request and the data that it qualifies arrive within one capture cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] 964.506
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] 964.506
# Between these asynchronous clocks hold has no meaning: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
