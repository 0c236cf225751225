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

# scan_en is 0 here, so no flop takes its scan input
set_false_path -from [get_ports {scan_in[*]}]
# For the same reason the chain ends carry no function
set_false_path -to [get_ports {scan_out[*]}]
