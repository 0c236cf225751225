# Top, for synthesis, placement and repair: functional timing with the test controls left
# free, so that shift paths are built and repaired too. Sign-off times the modes apart.

set here [file dirname [info script]]
source [file join $here fhr_top_clocks.sdc]

# With test_mode free, each flop sees its functional clock and scan_clk through its clock
# mux, and never both at once.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk pclk rx_fwd_clk_*}] -group [get_clocks scan_clk]

# test_mode is static in every mode and set before the clocks start. With it free here, the
# timer would check it as a gate against scan_clk at each clock mux.
set_disable_inferred_clock_gating [get_cells *_clock_mux.u_mux]

source [file join $here fhr_top_boundary.sdc]
source /opt/signoff/sdc.tcl
source [file join $here fhr_top_interfaces.sdc]

# Scan ports and the test controls, on scan_clk as in shift mode
set scan_side [at_mean_arrival scan_clk]
set_input_delay {*}$scan_side -max 4000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$scan_side -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]

# The tester holds the functional ports during shift with the budget of shift mode. Both
# budgets stand on each port, so that repair also sees these paths under scan_clk.
set lane_inputs [get_ports {rx_data[*] rx_start[*] rx_valid[*]}]
set functional_inputs [get_ports {tod[*] m_axis_tready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_side -max 4000 -add_delay $functional_inputs
set_input_delay {*}$scan_side -min 0 -add_delay $functional_inputs
set_input_delay {*}$scan_side -max 4000 -add_delay $lane_inputs
# The lanes' early budget in shift stands 20 ps below sign-off's. This session's reference
# pin is picked before extraction and reads the lanes' shift hold up to 14 ps short of
# sign-off's (run r024 at FF), and repair then buffered some bits of a lane but not others,
# which broke the lane's data-minus-clock spread. Unbuffered, the lanes held over 26 ps in
# sign-off's shift mode in that run, and sign-off still holds them to the full budget.
set_input_delay {*}$scan_side -min -20 -add_delay $lane_inputs
set_output_delay {*}$scan_side -max 4000 -add_delay $functional_outputs
set_output_delay {*}$scan_side -min 0 -add_delay $functional_outputs

# The partitions' views also launch their cfg answers on scan_clk, which the functional mode
# bounds at one core_clk period from the partition pin (fhr_top_func.sdc). The clock groups
# above leave that crossing untimed here, so repair would not see the bound: the same wires
# carry it here, through the partition pins, so that the path still starts at the view's clock
# pin and keeps its clock-to-output arc (-from a pin would start it at the pin). These are the
# farthest wires of the cfg bus, from each arm's partitions to the bridge's answer registers at
# the inner corner.
set_max_delay -ignore_clock_latency -through [get_pins {u_port_*/cfg_ack u_port_*/cfg_rdata[*]}] 964.506

# Resets, with the functional bounds. With test_mode free they also reach every flop through
# the synchronizers' test bypass, which the same bounds then cover.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n presetn}] 964.506
# The port resets go straight to the partitions, which clear the forwarded-clock domain first.
set_max_delay -ignore_clock_latency -from [get_ports {rx_rst_n[*]}] 1286.008
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n presetn rx_rst_n[*]}]
# A reset reaches an output only through the test bypass, which shift mode times with its
# own budget. Against the functional output delays it would be a path that never runs.
set_false_path -from [get_ports {core_rst_n presetn}] -to [all_outputs]
