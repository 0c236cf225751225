# Partition, scan shift mode

set here [file dirname [info script]]
source [file join $here fhr_port_clocks.sdc]

# Test mode on: the clock muxes pass scan_clk to every flop and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan enable on: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join $here fhr_port_boundary.sdc]
source /opt/signoff/sdc.tcl

# Chains: the tester drives and samples them on scan_clk with 4 ns of its 10 ns period
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The tester holds the functional ports during shift, with the same budget on scan_clk
set functional_inputs [get_ports {rx_data[*] rx_start rx_valid sec_credit grant_valid grant_kind grant_id[*] slot_time[*] cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {sec_valid sec_kind[*] sec_data[*] sec_tag[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets bypass their synchronizers in test mode and reach every flop directly. Bound them to
# half the scan period, so that a reset settles before the next shift edge.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}] 5000
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
