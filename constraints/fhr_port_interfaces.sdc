# Partition interfaces in functional timing, after clocks, case analysis and loads

# Port bus: DDR, centre-aligned on rx_fwd_clk, data valid 170 ps either side of each edge.
# The half period is 643 ps, so data is settled 473 ps after the opposite edge at the latest.
set port_bus [get_ports {rx_data[*] rx_start rx_valid}]
set_input_delay -clock rx_fwd_clk -min 170 $port_bus
set_input_delay -clock rx_fwd_clk -max 473 $port_bus
set_input_delay -clock rx_fwd_clk -clock_fall -min 170 -add_delay $port_bus
set_input_delay -clock rx_fwd_clk -clock_fall -max 473 -add_delay $port_bus

# Link, grant, slot time and register bus: registered at both ends. The top spends two
# register stages on the wire each way, so each side of a stage gets half of the 964.506 ps
# period: 482 ps outside the partition and the rest inside, from the mean clock arrival.
set outside [at_mean_arrival core_clk]
set link_inputs [get_ports {sec_credit grant_valid grant_kind grant_id[*] slot_time[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set link_outputs [get_ports {sec_valid sec_kind[*] sec_data[*] sec_tag[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 482 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 482 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# The forwarded data crosses into core_clk through the Gray-coded FIFO, and the reset and
# drop count cross with synchronizers. Bound each direction to one core period without clock
# latency, so that the bits of a pointer arrive within one capture cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks rx_fwd_clk] -to [get_clocks core_clk] 964.506
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk] 964.506
# Between these asynchronous clocks hold has no meaning: the synchronizers take any arrival.
set_false_path -hold -from [get_clocks rx_fwd_clk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fwd_clk]
