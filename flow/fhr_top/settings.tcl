# Top level settings, by stage

# Constraints
set flow_sdc constraints/fhr_top_flow.sdc

# Outline: an L whose notch belongs to the timing unit
set flow_floorplan_tcl flow/fhr_top/floorplan.tcl
set flow_utilization 0.52
# The outline was frozen with the RTL at 613.44 um. The partitions grew at 58% with the job
# queue of 8 and the receive FIFO of 32 words, and the top with the link FIFOs of 20 entries
# and the allocator and page map that grant two pages and free four FREEs a cycle (design
# specification, Frame ends back to back, Receive FIFO high-water mark, Link credits and
# receive FIFOs), so the held area needs a side of 647.16 um for 52%; 648.00 um is the grid
# step above it
set flow_die_side 648.00
set flow_site asap7sc7p5t
set flow_outline_grid 2.16
set flow_core_margin 2.16

# Partitions and SRAMs
set flow_macros_tcl flow/fhr_top/macros.tcl
set flow_partition_channel 12.0
# Partitions stand back from their PHY edge by this much, so that past the macro halo a few
# rows (a narrow column on the left edge) hold the port buffers straight in front of their pins
set flow_partition_edge_gap 3.456
set flow_bank_pin_channel 15.12
set flow_bank_back_gap 2.16
set flow_macro_grid 0.432
set flow_macro_halo {2.16 1.08}

# Pins
set flow_pins_tcl flow/fhr_top/pins.tcl
set flow_pin_layer(bottom) M5
set flow_pin_layer(top) M5
set flow_pin_layer(left) M4
set flow_pin_layer(right) M4
set flow_stream_pin_pitch 0.48
set flow_notch_pin_inset 0.1
# The core reaches the bottom edge, so the grid's M5 strap pairs run down to the pins there.
# Pins keep off each pair with its spacing: pitch, then the span from the grid's origin.
set flow_pin_strap_zone(M5) {5.4 0.1 0.812}

# Routing layers
set flow_min_layer M2
set flow_max_layer M7
set flow_min_clock_layer M4

# Cells that repair must not pick: as in synthesis, but scan flops may be resized
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL}

# Taps and power grid
set flow_tap_cell TAPCELL_ASAP7_75t_L
set flow_tap_distance 25
set flow_pdn_tcl flow/fhr_top/pdn.tcl
set flow_bump_pitch 50.0
set flow_partition_grid_halo {0.5 0.5}
set flow_bump_pad 16.0

# Scan: the top's own four chains are bits 35 to 32
set flow_scan_chains 4
set flow_scan_enable scan_en
set flow_scan_in scan_in
set flow_scan_out scan_out
set flow_scan_first_port 32
set flow_scan_not_last {_sync[a-z_]*\.(stage|chain)\[0\]}

# Channel blockages and the stream's output fence, before placement
set flow_preplace_tcl flow/fhr_top/preplace.tcl
set flow_stream_fence_depth 10.8

# Placement
set flow_port_buffer BUFx4_ASAP7_75t_L
set flow_place_density 0.60

# Clock trees: SRAMs hang on the register tree, forwarded clocks pass straight through
set flow_cts_pre_tcl flow/fhr_top/clock_tree.tcl
set flow_cts_post_tcl flow/fhr_top/clock_tree_post.tcl
set flow_sram_clock_pin clk
set flow_sram_clock_buffer BUFx8_ASAP7_75t_L
set flow_sram_clock_strong_buffer BUFx12f_ASAP7_75t_L
set flow_sram_clock_delay_buffer BUFx2_ASAP7_75t_L
set flow_direct_clock_ports {rx_fwd_clk*}
set flow_clock_rc_layer M5
# The tree is built in SLVT. It balances the top's registers against the partitions' pins
# plus their own trees (about 240 ps at SS), so the trunk to those pins sets the insertion.
# In LVT that trunk took two more levels on the 648 um L than on 639.36 um, and the tree
# reached 697 ps at its estimate against 590 (run r025); in SLVT it reaches 572 ps.
set flow_cts_root_buf BUFx12f_ASAP7_75t_SL
set flow_cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set flow_cts_max_skew 20
# A balanced tree without skew spent on data paths. Skew on purpose made the whole tree
# about 50 ps later, past the 595 ps insertion limit.
set flow_cts_timing_driven 0
set flow_cts_cluster_size 24
set flow_cts_cluster_diameter 40

# Repair after the tree, and the ECO on the routed database. SRAM inputs need hold room at
# the fast corner, which these SS runs do not see.
set flow_setup_margin 10
set flow_hold_margin 15
set flow_eco_setup_margin 5
set flow_eco_hold_margin 10
set flow_eco_slew_margin 5
# Margin of the ECOs' port budgets against the top's and the block's mean clock arrival, for
# the partitions' mean from their own extraction and the reference pin's derate
set flow_eco_budget_margin 5

# Fillers and decaps, largest first
set flow_fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Clock ECO on the routed database (5_6_clock_eco): latest core_clk sink of the top at SS, in
# ps, 10 ps inside the specification's 595 for the difference between this stage's
# extraction and sign-off's; cells whose branch holds a sink within the guard of the
# earliest top sink stay as they are; the top's skew at SS, 2 ps inside the specification's
# 80; rounds at most
set flow_eco_clock_latest 585
set flow_eco_clock_floor_guard 20
set flow_eco_clock_skew 78
set flow_eco_clock_rounds 400
set flow_clock_mux_pattern u_core_clock_mux*
