# Top, functional mode

set here [file dirname [info script]]
source [file join $here fhr_top_clocks.sdc]

# Test mode off: every clock mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Scan enable off in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join $here fhr_top_boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here fhr_top_interfaces.sdc]

# Chain ends: scan_en is 0, so they carry nothing, but they are timed on core_clk with half
# the period outside, so that no pin is left open
set_input_delay {*}$core_outside -max 482 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 482 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets are asynchronous and synchronized for each domain that they clear, here and in the
# partitions. Bound each to one period of the fastest clock that it clears.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 964.506
# The APB reset clears the pclk side first.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 964.506
# The port resets go straight to the partitions, which clear the forwarded-clock domain first.
set_max_delay -ignore_clock_latency -from [get_ports {rx_rst_n[*]}] 1286.008
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n presetn rx_rst_n[*]}]
