# Partition, functional mode

set here [file dirname [info script]]
source [file join $here fhr_port_clocks.sdc]

# Test controls off: the clock muxes pass core_clk and rx_fwd_clk, and every flop takes D
set_case_analysis 0 [get_ports test_mode]
# Scan enable off in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join $here fhr_port_boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here fhr_port_interfaces.sdc]

# Chain ends: scan_en is 0, so they carry nothing, but they are timed on core_clk with the
# link's budget so that no pin is left open
set_input_delay {*}$outside -max 482 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 482 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Resets are asynchronous and synchronized in each domain. Bound each to one period of the
# clock that it clears, so that assertion reaches its synchronizers within a cycle.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 964.506
# The port reset clears the forwarded-clock domain first.
set_max_delay -ignore_clock_latency -from [get_ports rx_rst_n] 1286.008
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
