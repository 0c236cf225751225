# Crossings inside the partitions, for timing both levels as one netlist. The partitions' own
# SDC bounds them, and the top's modes time the partitions by their views, where they do not
# appear. Read after a top mode's SDC.

# Forwarded data into core_clk through each port's Gray-coded FIFO, and its reset and drop
# count through synchronizers, with the partitions' bound of one core period
for {set port 0} {$port < 8} {incr port} {
  set_max_delay -ignore_clock_latency -from [get_clocks rx_fwd_clk_$port] -to [get_clocks core_clk] 964.506
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk_$port] 964.506
  # Between these asynchronous clocks hold has no meaning: the synchronizers take any arrival.
  set_false_path -hold -from [get_clocks rx_fwd_clk_$port] -to [get_clocks core_clk]
  # The same holds in the other direction.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk_$port]
}
