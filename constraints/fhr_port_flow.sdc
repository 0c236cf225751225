# Partition, for synthesis, placement and repair: functional timing with the test controls
# left free, so that shift paths are built and repaired too. Sign-off times the modes apart.

set here [file dirname [info script]]
source [file join $here fhr_port_clocks.sdc]

# With test_mode free, each flop sees its functional clock and scan_clk through its clock
# mux, and never both at once.
set_clock_groups -logically_exclusive -group {core_clk rx_fwd_clk} -group {scan_clk}

source [file join $here fhr_port_boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here fhr_port_interfaces.sdc]

# Scan ports and scan enable, as in shift mode
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]
