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

# scan_en is 0 here, so no flop of the top or of a partition takes its scan input
set_false_path -from [get_ports {scan_in[*]}]
# For the same reason the chain ends carry no function
set_false_path -to [get_ports {scan_out[*]}]
