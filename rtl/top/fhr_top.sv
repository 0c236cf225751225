// Ulua-FHR top: eight port partitions, the buffer banks, the release path and APB.
// Each partition link passes one register stage each way. The links write
// sections straight into the banks through the crossbar, descriptors into the
// descriptor store and commits into the timing wheel, and the release engine
// streams due slots to m_axis.
module fhr_top (
  input  logic [7:0]   rx_fwd_clk,
  input  logic [7:0]   rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic [7:0]   rx_start,
  input  logic [7:0]   rx_valid,

  input  logic         core_clk,
  input  logic         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // the slot time uses bits 25:6 only (SLOT_SHIFT 6 to 10)
  input  logic [63:0]  tod,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // the top's own chains (bits 35:32) are stitched in the layout
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // clocks
  logic clk;
  logic apb_clk;

  fhr_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  fhr_clock_mux u_apb_clock_mux (
    .func_clk  (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // resets
  logic rst_n;
  logic presetn_sync;
  logic core_reset_pclk;

  fhr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  fhr_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (presetn_sync)
  );

  fhr_reset_sync u_core_reset_pclk_sync (
    .clk       (apb_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_pclk)
  );

  assign scan_out[35:32] = 4'b0;

  // partition pins
  logic        sec_valid [8];
  logic [1:0]  sec_kind [8];
  logic [31:0] sec_data [8];
  logic [15:0] sec_tag [8];
  logic        sec_credit [8];
  logic        grant_valid_pin [8];
  logic        grant_kind_pin [8];
  logic [9:0]  grant_id_pin [8];
  logic [15:0] slot_time_pin [8];
  logic [7:0]  cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_ack;
  logic [31:0] cfg_rdata [8];

  // partitions, south edge then west edge
  fhr_port_south u_port_0 (
    .rx_fwd_clk  (rx_fwd_clk[0]),
    .rx_rst_n    (rx_rst_n[0]),
    .rx_data     (rx_data[15:0]),
    .rx_start    (rx_start[0]),
    .rx_valid    (rx_valid[0]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[0]),
    .sec_kind    (sec_kind[0]),
    .sec_data    (sec_data[0]),
    .sec_tag     (sec_tag[0]),
    .sec_credit  (sec_credit[0]),
    .grant_valid (grant_valid_pin[0]),
    .grant_kind  (grant_kind_pin[0]),
    .grant_id    (grant_id_pin[0]),
    .slot_time   (slot_time_pin[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  fhr_port_south u_port_1 (
    .rx_fwd_clk  (rx_fwd_clk[1]),
    .rx_rst_n    (rx_rst_n[1]),
    .rx_data     (rx_data[31:16]),
    .rx_start    (rx_start[1]),
    .rx_valid    (rx_valid[1]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[1]),
    .sec_kind    (sec_kind[1]),
    .sec_data    (sec_data[1]),
    .sec_tag     (sec_tag[1]),
    .sec_credit  (sec_credit[1]),
    .grant_valid (grant_valid_pin[1]),
    .grant_kind  (grant_kind_pin[1]),
    .grant_id    (grant_id_pin[1]),
    .slot_time   (slot_time_pin[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  fhr_port_south u_port_2 (
    .rx_fwd_clk  (rx_fwd_clk[2]),
    .rx_rst_n    (rx_rst_n[2]),
    .rx_data     (rx_data[47:32]),
    .rx_start    (rx_start[2]),
    .rx_valid    (rx_valid[2]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[2]),
    .sec_kind    (sec_kind[2]),
    .sec_data    (sec_data[2]),
    .sec_tag     (sec_tag[2]),
    .sec_credit  (sec_credit[2]),
    .grant_valid (grant_valid_pin[2]),
    .grant_kind  (grant_kind_pin[2]),
    .grant_id    (grant_id_pin[2]),
    .slot_time   (slot_time_pin[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  fhr_port_south u_port_3 (
    .rx_fwd_clk  (rx_fwd_clk[3]),
    .rx_rst_n    (rx_rst_n[3]),
    .rx_data     (rx_data[63:48]),
    .rx_start    (rx_start[3]),
    .rx_valid    (rx_valid[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[3]),
    .sec_kind    (sec_kind[3]),
    .sec_data    (sec_data[3]),
    .sec_tag     (sec_tag[3]),
    .sec_credit  (sec_credit[3]),
    .grant_valid (grant_valid_pin[3]),
    .grant_kind  (grant_kind_pin[3]),
    .grant_id    (grant_id_pin[3]),
    .slot_time   (slot_time_pin[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  fhr_port_west u_port_4 (
    .rx_fwd_clk  (rx_fwd_clk[4]),
    .rx_rst_n    (rx_rst_n[4]),
    .rx_data     (rx_data[79:64]),
    .rx_start    (rx_start[4]),
    .rx_valid    (rx_valid[4]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[4]),
    .sec_kind    (sec_kind[4]),
    .sec_data    (sec_data[4]),
    .sec_tag     (sec_tag[4]),
    .sec_credit  (sec_credit[4]),
    .grant_valid (grant_valid_pin[4]),
    .grant_kind  (grant_kind_pin[4]),
    .grant_id    (grant_id_pin[4]),
    .slot_time   (slot_time_pin[4]),
    .cfg_req     (cfg_req[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[4]),
    .cfg_rdata   (cfg_rdata[4]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  fhr_port_west u_port_5 (
    .rx_fwd_clk  (rx_fwd_clk[5]),
    .rx_rst_n    (rx_rst_n[5]),
    .rx_data     (rx_data[95:80]),
    .rx_start    (rx_start[5]),
    .rx_valid    (rx_valid[5]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[5]),
    .sec_kind    (sec_kind[5]),
    .sec_data    (sec_data[5]),
    .sec_tag     (sec_tag[5]),
    .sec_credit  (sec_credit[5]),
    .grant_valid (grant_valid_pin[5]),
    .grant_kind  (grant_kind_pin[5]),
    .grant_id    (grant_id_pin[5]),
    .slot_time   (slot_time_pin[5]),
    .cfg_req     (cfg_req[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[5]),
    .cfg_rdata   (cfg_rdata[5]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  fhr_port_west u_port_6 (
    .rx_fwd_clk  (rx_fwd_clk[6]),
    .rx_rst_n    (rx_rst_n[6]),
    .rx_data     (rx_data[111:96]),
    .rx_start    (rx_start[6]),
    .rx_valid    (rx_valid[6]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[6]),
    .sec_kind    (sec_kind[6]),
    .sec_data    (sec_data[6]),
    .sec_tag     (sec_tag[6]),
    .sec_credit  (sec_credit[6]),
    .grant_valid (grant_valid_pin[6]),
    .grant_kind  (grant_kind_pin[6]),
    .grant_id    (grant_id_pin[6]),
    .slot_time   (slot_time_pin[6]),
    .cfg_req     (cfg_req[6]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[6]),
    .cfg_rdata   (cfg_rdata[6]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  fhr_port_west u_port_7 (
    .rx_fwd_clk  (rx_fwd_clk[7]),
    .rx_rst_n    (rx_rst_n[7]),
    .rx_data     (rx_data[127:112]),
    .rx_start    (rx_start[7]),
    .rx_valid    (rx_valid[7]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sec_valid   (sec_valid[7]),
    .sec_kind    (sec_kind[7]),
    .sec_data    (sec_data[7]),
    .sec_tag     (sec_tag[7]),
    .sec_credit  (sec_credit[7]),
    .grant_valid (grant_valid_pin[7]),
    .grant_kind  (grant_kind_pin[7]),
    .grant_id    (grant_id_pin[7]),
    .slot_time   (slot_time_pin[7]),
    .cfg_req     (cfg_req[7]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[7]),
    .cfg_rdata   (cfg_rdata[7]),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // link stages and receivers
  logic        init_done;
  logic [15:0] slot_time;
  logic        msg_valid [8];
  logic [1:0]  msg_kind [8];
  logic [31:0] msg_data [8];
  logic [15:0] msg_tag [8];
  logic        credit [8];
  logic [7:0]  grant_valid;
  logic [7:0]  grant_kind;
  logic [9:0]  grant_id [8];
  logic [7:0]  page_used;
  logic [1:0]  desc_used [8];
  logic [3:0]  lane_valid [8];
  logic [7:0]  lane_urgent;
  logic [1:0]  lane_bank [8][4];
  logic [3:0]  lane_grant [8];
  logic [31:0] issue_data [8][4];
  logic [10:0] issue_row [8][4];
  logic [7:0]  desc_write_valid_head;
  logic [7:0]  desc_write_valid_tail;
  logic [7:0]  desc_write_short;
  logic [7:0]  desc_write_id [8];
  logic [63:0] desc_write_head [8];
  logic [63:0] desc_write_tail [8];
  logic [7:0]  desc_write_ack_head;
  logic [7:0]  desc_write_ack_tail;
  logic [7:0]  commit_valid;
  logic [7:0]  commit_desc [8];
  logic [7:0]  commit_gap;
  logic [5:0]  commit_flow [8];
  logic [15:0] commit_slot [8];
  logic [7:0]  commit_ack;
  logic [7:0]  link_free_valid;
  logic [1:0]  link_free_type [8];
  logic [1:0]  link_free_last [8];
  logic [3:0][9:0] link_free_ids [8];
  logic [7:0]  link_free_ack;

  for (genvar p = 0; p < 8; p++) begin : g_link
    link_stage #(
      .WIDTH  (1),
      .STAGES (1),
      .RESET  (1'b1)
    ) u_in_valid (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (sec_valid[p]),
      .q     (msg_valid[p])
    );

    link_stage #(
      .WIDTH  (50),
      .STAGES (1),
      .RESET  (1'b0)
    ) u_in_payload (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({sec_kind[p], sec_data[p], sec_tag[p]}),
      .q     ({msg_kind[p], msg_data[p], msg_tag[p]})
    );

    link_stage #(
      .WIDTH  (18),
      .STAGES (1),
      .RESET  (1'b1)
    ) u_out_control (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({credit[p], grant_valid[p], slot_time}),
      .q     ({sec_credit[p], grant_valid_pin[p], slot_time_pin[p]})
    );

    link_stage #(
      .WIDTH  (11),
      .STAGES (1),
      .RESET  (1'b0)
    ) u_out_payload (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({grant_kind[p], grant_id[p]}),
      .q     ({grant_kind_pin[p], grant_id_pin[p]})
    );

    link_rx u_link_rx (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_enable  (scan_en),
      .enable       (init_done),
      .msg_valid    (msg_valid[p]),
      .msg_kind     (msg_kind[p]),
      .msg_data     (msg_data[p]),
      .msg_tag      (msg_tag[p]),
      .credit       (credit[p]),
      .page_used    (page_used[p]),
      .desc_used    (desc_used[p]),
      .lane_valid   (lane_valid[p]),
      .urgent       (lane_urgent[p]),
      .lane_bank    (lane_bank[p]),
      .lane_grant   (lane_grant[p]),
      .issue_data   (issue_data[p]),
      .issue_row    (issue_row[p]),
      .desc_valid_head (desc_write_valid_head[p]),
      .desc_valid_tail (desc_write_valid_tail[p]),
      .desc_short   (desc_write_short[p]),
      .desc_id      (desc_write_id[p]),
      .desc_head    (desc_write_head[p]),
      .desc_tail    (desc_write_tail[p]),
      .desc_ack_head (desc_write_ack_head[p]),
      .desc_ack_tail (desc_write_ack_tail[p]),
      .commit_valid (commit_valid[p]),
      .commit_desc  (commit_desc[p]),
      .commit_gap   (commit_gap[p]),
      .commit_flow  (commit_flow[p]),
      .commit_slot  (commit_slot[p]),
      .commit_ack   (commit_ack[p]),
      .free_valid   (link_free_valid[p]),
      .free_type    (link_free_type[p]),
      .free_last    (link_free_last[p]),
      .free_ids     (link_free_ids[p]),
      .free_ack     (link_free_ack[p])
    );
  end

  // crossbar
  logic        read_valid;
  logic        read_half;
  logic [10:0] read_row;
  logic        bank_ce [16];
  logic        bank_we [16];
  logic [10:0] bank_addr [16];
  logic [38:0] bank_wdata [16];
  logic [38:0] bank_rdata [16];

  write_crossbar u_write_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .urgent     (lane_urgent),
    .lane_bank  (lane_bank),
    .lane_grant (lane_grant),
    .issue_data (issue_data),
    .issue_row  (issue_row),
    .read_valid (read_valid),
    .read_half  (read_half),
    .read_row   (read_row),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .bank_wdata (bank_wdata)
  );

  // buffer banks
  fhr_sram_2048x39 u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  fhr_sram_2048x39 u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  fhr_sram_2048x39 u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  fhr_sram_2048x39 u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  fhr_sram_2048x39 u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  fhr_sram_2048x39 u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  fhr_sram_2048x39 u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  fhr_sram_2048x39 u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  fhr_sram_2048x39 u_bank_8 (
    .clk   (clk),
    .ce    (bank_ce[8]),
    .we    (bank_we[8]),
    .addr  (bank_addr[8]),
    .wdata (bank_wdata[8]),
    .rdata (bank_rdata[8])
  );

  fhr_sram_2048x39 u_bank_9 (
    .clk   (clk),
    .ce    (bank_ce[9]),
    .we    (bank_we[9]),
    .addr  (bank_addr[9]),
    .wdata (bank_wdata[9]),
    .rdata (bank_rdata[9])
  );

  fhr_sram_2048x39 u_bank_10 (
    .clk   (clk),
    .ce    (bank_ce[10]),
    .we    (bank_we[10]),
    .addr  (bank_addr[10]),
    .wdata (bank_wdata[10]),
    .rdata (bank_rdata[10])
  );

  fhr_sram_2048x39 u_bank_11 (
    .clk   (clk),
    .ce    (bank_ce[11]),
    .we    (bank_we[11]),
    .addr  (bank_addr[11]),
    .wdata (bank_wdata[11]),
    .rdata (bank_rdata[11])
  );

  fhr_sram_2048x39 u_bank_12 (
    .clk   (clk),
    .ce    (bank_ce[12]),
    .we    (bank_we[12]),
    .addr  (bank_addr[12]),
    .wdata (bank_wdata[12]),
    .rdata (bank_rdata[12])
  );

  fhr_sram_2048x39 u_bank_13 (
    .clk   (clk),
    .ce    (bank_ce[13]),
    .we    (bank_we[13]),
    .addr  (bank_addr[13]),
    .wdata (bank_wdata[13]),
    .rdata (bank_rdata[13])
  );

  fhr_sram_2048x39 u_bank_14 (
    .clk   (clk),
    .ce    (bank_ce[14]),
    .we    (bank_we[14]),
    .addr  (bank_addr[14]),
    .wdata (bank_wdata[14]),
    .rdata (bank_rdata[14])
  );

  fhr_sram_2048x39 u_bank_15 (
    .clk   (clk),
    .ce    (bank_ce[15]),
    .we    (bank_we[15]),
    .addr  (bank_addr[15]),
    .wdata (bank_wdata[15]),
    .rdata (bank_rdata[15])
  );

  // allocator
  logic [10:0]  quota [8];
  logic         release_page_valid;
  logic [9:0]   release_page_id;
  logic [2:0]   release_page_port;
  logic         release_desc_valid;
  logic [7:0]   release_desc_id;
  logic         drop_valid;
  logic [7:0]   drop_desc;
  logic         reclaim_read_valid;
  logic [7:0]   reclaim_read_id;
  logic         reclaim_read_grant;
  logic         reclaim_read_done;
  logic [10:0]  free_pages;
  logic [8:0]   free_descs;
  logic         buffer_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 90 is 0 (a descriptor holds at most 1,024 bytes) and bits 127:109 are 0
  logic [127:0] desc_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  page_allocator u_page_allocator (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .enable                 (init_done),
    .page_used              (page_used),
    .desc_used              (desc_used),
    .quota                  (quota),
    .grant_valid            (grant_valid),
    .grant_kind             (grant_kind),
    .grant_id               (grant_id),
    .link_free_valid        (link_free_valid),
    .link_free_type         (link_free_type),
    .link_free_last         (link_free_last),
    .link_free_ids          (link_free_ids),
    .link_free_ack          (link_free_ack),
    .release_page_valid     (release_page_valid),
    .release_page_id        (release_page_id),
    .release_page_port      (release_page_port),
    .release_desc_valid     (release_desc_valid),
    .release_desc_id        (release_desc_id),
    .drop_valid             (drop_valid),
    .drop_desc              (drop_desc),
    .reclaim_read_valid     (reclaim_read_valid),
    .reclaim_read_id        (reclaim_read_id),
    .reclaim_read_grant     (reclaim_read_grant),
    .reclaim_read_done      (reclaim_read_done),
    .reclaim_read_pages     (desc_read_data[79:0]),
    .reclaim_read_last_page (desc_read_data[89:87]),
    .reclaim_read_continued (desc_read_data[91]),
    .reclaim_read_next      (desc_read_data[99:92]),
    .reclaim_read_port      (desc_read_data[108:106]),
    .free_pages             (free_pages),
    .free_descs             (free_descs),
    .buffer_empty           (buffer_empty)
  );

  // descriptor store
  logic         release_read_valid;
  logic [7:0]   release_read_id;
  logic         release_read_walk;
  logic [7:0]   release_walk_id;
  logic         release_read_done;

  desc_store u_desc_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .release_read_valid (release_read_valid),
    .release_read_id    (release_read_id),
    .release_read_walk  (release_read_walk),
    .release_walk_id    (release_walk_id),
    .reclaim_read_valid (reclaim_read_valid),
    .reclaim_read_id    (reclaim_read_id),
    .reclaim_read_grant (reclaim_read_grant),
    .release_read_done  (release_read_done),
    .reclaim_read_done  (reclaim_read_done),
    .read_data          (desc_read_data),
    .write_valid_head   (desc_write_valid_head),
    .write_valid_tail   (desc_write_valid_tail),
    .write_short        (desc_write_short),
    .write_id           (desc_write_id),
    .write_head         (desc_write_head),
    .write_tail         (desc_write_tail),
    .write_ack_head     (desc_write_ack_head),
    .write_ack_tail     (desc_write_ack_tail)
  );

  // timing wheel
  logic [15:0] next_slot;
  logic        next_slot_fixed;
  logic        next_slot_reset;
  logic        open_valid;
  logic        open_ready;
  logic [7:0]  open_head;
  logic [8:0]  open_count;
  logic        open_head_gap;
  logic        slot_start;
  logic [7:0]  link_read_id;
  logic [7:0]  link_next;
  logic        link_next_gap;
  logic        section_valid;
  logic [2:0]  section_port;
  logic [5:0]  section_flow;
  logic        section_dropped;
  logic        section_pending;
  logic        count_append_drop;

  timing_wheel u_timing_wheel (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .init_done       (init_done),
    .commit_valid    (commit_valid),
    .commit_desc     (commit_desc),
    .commit_gap      (commit_gap),
    .commit_flow     (commit_flow),
    .commit_slot     (commit_slot),
    .commit_ack      (commit_ack),
    .next_slot       (next_slot),
    .next_slot_fixed (next_slot_fixed),
    .next_slot_reset (next_slot_reset),
    .open_valid      (open_valid),
    .open_ready      (open_ready),
    .open_head       (open_head),
    .open_count      (open_count),
    .open_head_gap   (open_head_gap),
    .slot_start      (slot_start),
    .link_read_id    (link_read_id),
    .link_next       (link_next),
    .link_next_gap   (link_next_gap),
    .section_valid   (section_valid),
    .section_port    (section_port),
    .section_flow    (section_flow),
    .section_dropped (section_dropped),
    .section_pending (section_pending),
    .drop_valid      (drop_valid),
    .drop_desc       (drop_desc),
    .append_drop     (count_append_drop)
  );

  // release engine
  logic       release_enable;
  logic [3:0] slot_shift;
  logic [5:0] grace;
  logic       count_released;
  logic       count_late;
  logic       count_gap;
  logic [3:0] count_corrected;
  logic [3:0] count_uncorrectable;

  release_engine u_release_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (scan_en),
    .init_done           (init_done),
    .tod                 (tod[25:6]),
    .slot_shift          (slot_shift),
    .grace               (grace),
    .release_enable      (release_enable),
    .buffer_empty        (buffer_empty),
    .slot_time           (slot_time),
    .next_slot           (next_slot),
    .next_slot_fixed     (next_slot_fixed),
    .next_slot_reset     (next_slot_reset),
    .open_valid          (open_valid),
    .open_ready          (open_ready),
    .open_head           (open_head),
    .open_count          (open_count),
    .open_head_gap       (open_head_gap),
    .slot_start          (slot_start),
    .link_read_id        (link_read_id),
    .link_next           (link_next),
    .link_next_gap       (link_next_gap),
    .section_valid       (section_valid),
    .section_port        (section_port),
    .section_flow        (section_flow),
    .section_dropped     (section_dropped),
    .section_pending     (section_pending),
    .desc_read_valid     (release_read_valid),
    .desc_read_id        (release_read_id),
    .desc_read_walk      (release_read_walk),
    .desc_walk_id        (release_walk_id),
    .desc_read_done      (release_read_done),
    .desc_pages          (desc_read_data[79:0]),
    .desc_length         (desc_read_data[89:80]),
    .desc_continued      (desc_read_data[91]),
    .desc_next           (desc_read_data[99:92]),
    .desc_flow           (desc_read_data[105:100]),
    .desc_port           (desc_read_data[108:106]),
    .read_valid          (read_valid),
    .read_half           (read_half),
    .read_row            (read_row),
    .bank_rdata          (bank_rdata),
    .page_free_valid     (release_page_valid),
    .page_free_id        (release_page_id),
    .page_free_port      (release_page_port),
    .desc_free_valid     (release_desc_valid),
    .desc_free_id        (release_desc_id),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .count_released      (count_released),
    .count_late          (count_late),
    .count_gap           (count_gap),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

  // APB
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [10:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        config_locked;
  logic        port_enable_update;
  logic [2:0]  port_enable_index;
  logic        port_enable_value;

  apb_bridge u_apb_bridge (
    .pclk               (apb_clk),
    .presetn_sync       (presetn_sync),
    .core_reset_pclk    (core_reset_pclk),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .config_locked      (config_locked),
    .port_enable_update (port_enable_update),
    .port_enable_index  (port_enable_index),
    .port_enable_value  (port_enable_value),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  top_registers u_top_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .access              (reg_access),
    .write               (reg_write),
    .address             (reg_address),
    .write_data          (reg_write_data),
    .read_data           (reg_read_data),
    .error               (reg_error),
    .port_enable_update  (port_enable_update),
    .port_enable_index   (port_enable_index),
    .port_enable_value   (port_enable_value),
    .release_enable      (release_enable),
    .slot_shift          (slot_shift),
    .grace               (grace),
    .quota               (quota),
    .config_locked       (config_locked),
    .free_pages          (free_pages),
    .free_descs          (free_descs),
    .buffer_empty        (buffer_empty),
    .init_done           (init_done),
    .count_released      (count_released),
    .count_late          (count_late),
    .count_append_drop   (count_append_drop),
    .count_gap           (count_gap),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable)
  );

endmodule
