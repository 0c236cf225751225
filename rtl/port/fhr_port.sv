// Port partition: capture, receive FIFO, delineation, reassembly and link.
// The forwarded clock runs capture and the FIFO write side; everything else
// runs on core_clk. An rx reset also clears the FIFO read side and closes the
// open fragment, and a core reset also clears capture and the FIFO write side.
module fhr_port (
  input  logic        rx_fwd_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_start,
  input  logic        rx_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        sec_valid,
  output logic [1:0]  sec_kind,
  output logic [31:0] sec_data,
  output logic [15:0] sec_tag,
  input  logic        sec_credit,

  input  logic        grant_valid,
  input  logic        grant_kind,
  input  logic [9:0]  grant_id,
  input  logic [15:0] slot_time,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // no partition register is wider than 16 bits
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched in the layout
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [3:0]  scan_out
);

  import fhr_pkg::*;

  assign scan_out = '0;

  // clocks
  logic rx_clk;
  logic clk;

  fhr_clock_mux u_rx_clock_mux (
    .func_clk  (rx_fwd_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  fhr_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // resets, one synchronizer per reset and domain
  logic rx_reset_n_rx;
  logic core_reset_n_rx;
  logic core_reset_n;
  logic rx_reset_n_core;
  logic rx_side_rst_n;
  logic fifo_read_rst_n;

  fhr_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_reset_n_rx)
  );

  fhr_reset_sync u_core_reset_sync_rx (
    .clk       (rx_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n_rx)
  );

  fhr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  fhr_reset_sync u_rx_reset_sync_core (
    .clk       (clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_reset_n_core)
  );

  assign rx_side_rst_n = rx_reset_n_rx && core_reset_n_rx;
  assign fifo_read_rst_n = core_reset_n && rx_reset_n_core;

  // pin registers
  logic        credit_q;
  logic        grant_valid_q;
  logic        grant_kind_q;
  logic [9:0]  grant_id_q;
  logic [15:0] slot_time_q;
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [7:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit_q <= 1'b0;
      grant_valid_q <= 1'b0;
      grant_kind_q <= 1'b0;
      grant_id_q <= '0;
      slot_time_q <= '0;
      cfg_req_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
    end else begin
      credit_q <= sec_credit;
      grant_valid_q <= grant_valid;
      grant_kind_q <= grant_kind;
      grant_id_q <= grant_id;
      slot_time_q <= slot_time;
      cfg_req_q <= cfg_req;
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata[15:0];
    end
  end

  // capture and FIFO
  logic        captured_valid;
  logic [33:0] captured_word;
  logic        fifo_valid;
  logic [33:0] fifo_word;
  logic        fifo_ready;
  logic        high_water;
  logic [1:0]  overflow_words;

  rx_capture u_rx_capture (
    .clk        (rx_clk),
    .rst_n      (rx_side_rst_n),
    .rx_data    (rx_data),
    .rx_start   (rx_start),
    .rx_valid   (rx_valid),
    .word_valid (captured_valid),
    .word       (captured_word)
  );

  rx_fifo u_rx_fifo (
    .write_clk      (rx_clk),
    .write_rst_n    (rx_side_rst_n),
    .write_valid    (captured_valid),
    .write_data     (captured_word),
    .read_clk       (clk),
    .read_rst_n     (fifo_read_rst_n),
    .read_valid     (fifo_valid),
    .read_data      (fifo_word),
    .read_ready     (fifo_ready),
    .high_water     (high_water),
    .overflow_words (overflow_words)
  );

  // configuration
  logic        enable;
  logic [7:0]  hold;
  logic [15:0] budget;
  logic [10:0] page_cap;
  logic [15:0] age_limit;
  logic [COUNTERS-1:0][1:0] increments;

  // delineation
  logic        ev_valid;
  logic [1:0]  ev_kind;
  logic [31:0] ev_data;
  logic [2:0]  ev_bytes;
  logic [15:0] ev_port_id;
  logic        ev_lf;
  logic        ev_key_bad;
  logic        ev_bad;
  logic [15:0] ev_slot;
  logic        ev_ready;
  logic        count_burst;
  logic        count_burst_hec;
  logic        count_xgem_hec;
  logic        count_bip;

  xgem_delineator u_delineator (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .rx_abort        (!rx_reset_n_core),
    .enable          (enable),
    .slot_time       (slot_time_q),
    .in_valid        (fifo_valid),
    .in_word         (fifo_word),
    .in_ready        (fifo_ready),
    .ev_valid        (ev_valid),
    .ev_kind         (ev_kind),
    .ev_data         (ev_data),
    .ev_bytes        (ev_bytes),
    .ev_port_id      (ev_port_id),
    .ev_lf           (ev_lf),
    .ev_key_bad      (ev_key_bad),
    .ev_bad          (ev_bad),
    .ev_slot         (ev_slot),
    .ev_ready        (ev_ready),
    .count_burst     (count_burst),
    .count_burst_hec (count_burst_hec),
    .count_xgem_hec  (count_xgem_hec),
    .count_bip       (count_bip)
  );

  // reassembly
  logic         write_valid;
  logic [15:0]  write_tag;
  logic [31:0]  write_data;
  logic         write_ready;
  logic         page_available;
  logic [9:0]   page_id;
  logic         page_take;
  logic [2:0]   desc_count;
  logic [7:0]   desc_id0;
  logic [7:0]   desc_id1;
  logic         desc_take_two;
  logic         desc_take_one;
  logic         job_valid;
  section_job_t job;
  logic         job_buffer_drop;
  logic         job_ready;
  logic         count_key_drop;
  logic         count_context_full;
  logic         count_reclaim;
  logic         count_age_out;

  reassembly u_reassembly (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .slot_time          (slot_time_q),
    .age_limit          (age_limit),
    .page_cap           (page_cap),
    .high_water         (high_water),
    .ev_valid           (ev_valid),
    .ev_kind            (ev_kind),
    .ev_data            (ev_data),
    .ev_bytes           (ev_bytes),
    .ev_port_id         (ev_port_id),
    .ev_lf              (ev_lf),
    .ev_key_bad         (ev_key_bad),
    .ev_bad             (ev_bad),
    .ev_slot            (ev_slot),
    .ev_ready           (ev_ready),
    .write_valid        (write_valid),
    .write_tag          (write_tag),
    .write_data         (write_data),
    .write_ready        (write_ready),
    .page_available     (page_available),
    .page_id            (page_id),
    .page_take          (page_take),
    .desc_count         (desc_count),
    .desc_id0           (desc_id0),
    .desc_id1           (desc_id1),
    .desc_take_two      (desc_take_two),
    .job_valid          (job_valid),
    .job                (job),
    .job_buffer_drop    (job_buffer_drop),
    .job_ready          (job_ready),
    .count_key_drop     (count_key_drop),
    .count_context_full (count_context_full),
    .count_reclaim      (count_reclaim),
    .count_age_out      (count_age_out)
  );

  // section ends and flows
  logic                 msg_valid;
  logic [1:0]           msg_kind;
  logic [15:0]          msg_tag;
  logic [31:0]          msg_data;
  logic                 msg_ready;
  logic [15:0]          lookup_pc_id;
  logic                 flow_hit;
  logic [FLOW_BITS-1:0] flow_hit_index;
  logic [7:0]           flow_hit_expected;
  logic                 flow_free_available;
  logic [FLOW_BITS-1:0] flow_free_index;
  logic                 flow_update_valid;
  logic [FLOW_BITS-1:0] flow_update_index;
  logic [15:0]          flow_update_pc_id;
  logic [7:0]           flow_update_expected;
  logic                 count_frames_ok;
  logic                 count_fcs_err;
  logic                 count_type_drop;
  logic                 count_long_drop;
  logic                 count_late_drop;
  logic                 count_flow_full;
  logic                 count_seq_gap;
  logic                 count_buffer_drop;
  logic                 count_grant_drop;

  section_end u_section_end (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .test_mode            (test_mode),
    .hold                 (hold),
    .budget               (budget),
    .high_water           (high_water),
    .job_valid            (job_valid),
    .job                  (job),
    .job_buffer_drop      (job_buffer_drop),
    .job_ready            (job_ready),
    .desc_count           (desc_count),
    .desc_id0             (desc_id0),
    .desc_take_two        (desc_take_two),
    .desc_take_one        (desc_take_one),
    .lookup_pc_id         (lookup_pc_id),
    .flow_hit             (flow_hit),
    .flow_hit_index       (flow_hit_index),
    .flow_hit_expected    (flow_hit_expected),
    .flow_free_available  (flow_free_available),
    .flow_free_index      (flow_free_index),
    .flow_update_valid    (flow_update_valid),
    .flow_update_index    (flow_update_index),
    .flow_update_pc_id    (flow_update_pc_id),
    .flow_update_expected (flow_update_expected),
    .msg_valid            (msg_valid),
    .msg_kind             (msg_kind),
    .msg_tag              (msg_tag),
    .msg_data             (msg_data),
    .msg_ready            (msg_ready),
    .count_frames_ok      (count_frames_ok),
    .count_fcs_err        (count_fcs_err),
    .count_type_drop      (count_type_drop),
    .count_long_drop      (count_long_drop),
    .count_late_drop      (count_late_drop),
    .count_flow_full      (count_flow_full),
    .count_seq_gap        (count_seq_gap),
    .count_buffer_drop    (count_buffer_drop),
    .count_grant_drop     (count_grant_drop)
  );

  flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .lookup_pc_id    (lookup_pc_id),
    .hit             (flow_hit),
    .hit_index       (flow_hit_index),
    .hit_expected    (flow_hit_expected),
    .free_available  (flow_free_available),
    .free_index      (flow_free_index),
    .update_valid    (flow_update_valid),
    .update_index    (flow_update_index),
    .update_pc_id    (flow_update_pc_id),
    .update_expected (flow_update_expected)
  );

  // link
  link_tx u_link_tx (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .credit_return  (credit_q),
    .grant_valid    (grant_valid_q),
    .grant_kind     (grant_kind_q),
    .grant_id       (grant_id_q),
    .write_valid    (write_valid),
    .write_tag      (write_tag),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .msg_valid      (msg_valid),
    .msg_kind       (msg_kind),
    .msg_tag        (msg_tag),
    .msg_data       (msg_data),
    .msg_ready      (msg_ready),
    .page_available (page_available),
    .page_id        (page_id),
    .page_take      (page_take),
    .desc_count     (desc_count),
    .desc_id0       (desc_id0),
    .desc_id1       (desc_id1),
    .desc_take_two  (desc_take_two),
    .desc_take_one  (desc_take_one),
    .sec_valid      (sec_valid),
    .sec_kind       (sec_kind),
    .sec_data       (sec_data),
    .sec_tag        (sec_tag)
  );

  // registers and counters
  always_comb begin
    increments = '0;
    increments[CNT_BURSTS] = {1'b0, count_burst};
    increments[CNT_BURST_HEC_ERR] = {1'b0, count_burst_hec};
    increments[CNT_XGEM_HEC_ERR] = {1'b0, count_xgem_hec};
    increments[CNT_BIP_ERR] = {1'b0, count_bip};
    increments[CNT_FRAMES_OK] = {1'b0, count_frames_ok};
    increments[CNT_FCS_ERR] = {1'b0, count_fcs_err};
    increments[CNT_TYPE_DROP] = {1'b0, count_type_drop} + {1'b0, count_key_drop};
    increments[CNT_LONG_DROP] = {1'b0, count_long_drop};
    increments[CNT_LATE_DROP] = {1'b0, count_late_drop};
    increments[CNT_CONTEXT_FULL] = {1'b0, count_context_full};
    increments[CNT_RECLAIMS] = {1'b0, count_reclaim};
    increments[CNT_AGE_OUTS] = {1'b0, count_age_out};
    increments[CNT_FLOW_FULL] = {1'b0, count_flow_full};
    increments[CNT_SEQ_GAPS] = {1'b0, count_seq_gap};
    increments[CNT_RX_OVERFLOW] = overflow_words;
    increments[CNT_BUFFER_DROP] = {1'b0, count_buffer_drop} + {1'b0, count_grant_drop};
  end

  port_registers u_port_registers (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .cfg_req    (cfg_req_q),
    .cfg_write  (cfg_write_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_wdata  (cfg_wdata_q),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .increments (increments),
    .enable     (enable),
    .hold       (hold),
    .budget     (budget),
    .page_cap   (page_cap),
    .age_limit  (age_limit)
  );

endmodule
