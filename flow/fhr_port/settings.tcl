# Port partition settings, by stage

# Constraints
set flow_sdc constraints/fhr_port_flow.sdc

# Floorplan
set flow_floorplan_tcl flow/fhr_port/floorplan.tcl
set flow_utilization 0.58
set flow_core_margin 0.54
set flow_site asap7sc7p5t
set flow_pins_tcl flow/fhr_port/pins.tcl
set flow_bus_edge(fhr_port_south) bottom
set flow_bus_edge(fhr_port_west) left
set flow_link_edge(fhr_port_south) top
set flow_link_edge(fhr_port_west) right
set flow_pin_layer(bottom) M5
set flow_pin_layer(top) M5
set flow_pin_layer(left) M4
set flow_pin_layer(right) M4

# Routing layers
set flow_min_layer M2
set flow_max_layer M6
set flow_min_clock_layer M4

# Cells that repair must not pick: as in synthesis, but scan flops may be resized
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL}

# Taps and power grid
set flow_tap_cell TAPCELL_ASAP7_75t_L
set flow_tap_distance 25
set flow_pdn_tcl flow/fhr_port/pdn.tcl

# Scan
set flow_scan_chains 4
set flow_scan_enable scan_en
set flow_scan_in scan_in
set flow_scan_out scan_out
set flow_scan_first_port 0
# A chain must not end on a synchronizer's first stage, which may then drive nothing but
# the next stage
set flow_scan_not_last {_sync[a-z_]*\.(stage|chain)\[0\]}
# Chains start on core_clk flops. One that started in the receive FIFO made the functional
# mode's bound from a chain input into the forwarded-clock domain count the whole core_clk
# insertion against one rx_fwd_clk period.
set flow_scan_first_clock {*u_core_clock_mux*}

# Capture column and its keep-out, before placement
set flow_preplace_tcl flow/fhr_port/capture.tcl
set flow_capture_fill 0.6
set flow_capture_margin 1.08
set flow_capture_clock_mux {u_port.u_rx_clock_mux.*}

# Placement
set flow_port_buffer BUFx4_ASAP7_75t_L
set flow_place_density 0.70

# Clock trees, with the capture flops on a buffer of their own
set flow_cts_post_tcl flow/fhr_port/capture_clock.tcl
# The capture flops must sit within 5% of the period (64.3 ps) of the domain's mean arrival. With
# the receive FIFO of 32 words the domain's tree reaches 141 ps at SS, and a BUFx12f put the
# capture flops 65.5 ps ahead of it, so the capture buffer is a slower one
set flow_capture_clock_buffer BUFx6f_ASAP7_75t_R
set flow_capture_clock_port rx_fwd_clk
set flow_clock_rc_layer M5
set flow_cts_root_buf BUFx12f_ASAP7_75t_L
set flow_cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set flow_cts_max_skew 20
set flow_cts_cluster_size 24
set flow_cts_cluster_diameter 40

# Repair after the tree
set flow_setup_margin 10
set flow_hold_margin 12

# Routing and the ECO on the routed database
set flow_eco_setup_margin 5
set flow_eco_hold_margin 8
set flow_eco_slew_margin 5

# Fillers and decaps, largest first
set flow_fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
