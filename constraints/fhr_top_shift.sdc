# Top, scan shift mode

set here [file dirname [info script]]
source [file join $here fhr_top_clocks.sdc]

# The partitions' timing views are written with test_mode free, so each of their registers
# carries its functional clock and scan_clk at once, and the case on test_mode cannot reach
# inside them. Each register sees only one of the two, through its clock mux.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk pclk rx_fwd_clk_*}] -group [get_clocks scan_clk]

# Test mode on: every clock mux passes scan_clk and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan enable on: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join $here fhr_top_boundary.sdc]
source /opt/signoff/sdc.tcl

# Chains of the top and the partitions: the tester drives and samples them on scan_clk with
# 4 ns of its 10 ns period
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The tester holds the functional ports during shift, with the same budget on scan_clk
set functional_inputs [get_ports {rx_data[*] rx_start[*] rx_valid[*] tod[*] m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Resets bypass their synchronizers in test mode and reach every flop directly. Bound them to
# half the scan period, so that a reset settles before the next shift edge.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn rx_rst_n[*]}] 5000
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n presetn rx_rst_n[*]}]
