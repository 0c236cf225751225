// Ulua-FHR shared sizes, codes and helper functions
// A shared package: not every constant is used by every level.
/* verilator lint_off UNUSEDPARAM */
package fhr_pkg;

  // sizes
  // Set from trial synthesis: 25 contexts give the partition nearest 26,000 cells
  localparam int CONTEXTS        = 25;
  localparam int FLOW_BITS       = 6;
  localparam int PORTS           = 8;
  localparam int PAGES           = 1024;
  localparam int PAGE_BITS       = 10;
  localparam int DESCS           = 256;
  localparam int DESC_BITS       = 8;
  localparam int SLOTS           = 256;
  localparam int RX_FIFO_DEPTH   = 32;
  localparam int LINK_FIFO_DEPTH = 20;
  localparam int PAGE_QUEUE      = 8;
  localparam int DESC_QUEUE      = 4;
  localparam int JOB_QUEUE       = 8;
  localparam int COMMIT_QUEUE    = 16;
  localparam int MAX_SECTION     = 2048;
  localparam int MIN_SECTION     = 60;
  localparam int PAGE_WORDS      = 32;

  // link message kinds
  localparam logic [1:0] MSG_WRITE  = 2'd0;
  localparam logic [1:0] MSG_DESC   = 2'd1;
  localparam logic [1:0] MSG_COMMIT = 2'd2;
  localparam logic [1:0] MSG_FREE   = 2'd3;

  // FREE types
  localparam logic [1:0] FREE_PAGE         = 2'd0;
  localparam logic [1:0] FREE_DESC         = 2'd1;
  localparam logic [1:0] FREE_DESC_WRITTEN = 2'd2;

  // grant kinds
  localparam logic GRANT_PAGE = 1'b0;
  localparam logic GRANT_DESC = 1'b1;

  // top registers
  localparam logic [11:0] TOP_ID          = 12'h000;
  localparam logic [11:0] TOP_CTRL        = 12'h004;
  localparam logic [11:0] TOP_SLOT_SHIFT  = 12'h008;
  localparam logic [11:0] TOP_GRACE       = 12'h00C;
  localparam logic [11:0] TOP_STATUS      = 12'h010;
  localparam logic [11:0] TOP_PORT_EN     = 12'h014;
  localparam logic [11:0] TOP_QUOTA       = 12'h020;
  localparam logic [11:0] TOP_RELEASED    = 12'h040;
  localparam logic [11:0] TOP_LATE_DROP   = 12'h044;
  localparam logic [11:0] TOP_APPEND_DROP = 12'h048;
  localparam logic [11:0] TOP_ECC_CORR    = 12'h04C;
  localparam logic [11:0] TOP_ECC_UNCORR  = 12'h050;
  localparam logic [11:0] TOP_GAP_MARKS   = 12'h054;
  localparam logic [31:0] TOP_ID_VALUE    = 32'h4648_5201;

  // partition registers
  localparam logic [7:0] PORT_CTRL      = 8'h00;
  localparam logic [7:0] PORT_HOLD      = 8'h04;
  localparam logic [7:0] PORT_BUDGET    = 8'h08;
  localparam logic [7:0] PORT_PAGE_CAP  = 8'h0C;
  localparam logic [7:0] PORT_AGE_LIMIT = 8'h10;
  localparam logic [7:0] PORT_COUNTERS  = 8'h20;

  // partition register defaults
  localparam logic [7:0]  HOLD_DEFAULT      = 8'd4;
  localparam logic [15:0] BUDGET_DEFAULT    = 16'd64;
  localparam logic [10:0] PAGE_CAP_DEFAULT  = 11'd96;
  localparam logic [15:0] AGE_LIMIT_DEFAULT = 16'd32;

  // partition counters, in address order from PORT_COUNTERS
  localparam int CNT_BURSTS        = 0;
  localparam int CNT_BURST_HEC_ERR = 1;
  localparam int CNT_XGEM_HEC_ERR  = 2;
  localparam int CNT_BIP_ERR       = 3;
  localparam int CNT_FRAMES_OK     = 4;
  localparam int CNT_FCS_ERR       = 5;
  localparam int CNT_TYPE_DROP     = 6;
  localparam int CNT_LONG_DROP     = 7;
  localparam int CNT_LATE_DROP     = 8;
  localparam int CNT_CONTEXT_FULL  = 9;
  localparam int CNT_RECLAIMS      = 10;
  localparam int CNT_AGE_OUTS      = 11;
  localparam int CNT_FLOW_FULL     = 12;
  localparam int CNT_SEQ_GAPS      = 13;
  localparam int CNT_RX_OVERFLOW   = 14;
  localparam int CNT_BUFFER_DROP   = 15;
  localparam int COUNTERS          = 16;

  // frame fields
  localparam logic [15:0] PORT_ID_IDLE    = 16'hFFFF;
  localparam logic [15:0] ETHERTYPE_VLAN  = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [7:0]  ECPRI_REVISION  = 8'h10;
  localparam logic [7:0]  ECPRI_IQ_DATA   = 8'h00;
  localparam logic [7:0]  ECPRI_SEQ_LAST  = 8'h80;

  // CRC-32 (IEEE 802.3), reflected, checked by residue over the FCS
  localparam logic [31:0] CRC32_POLY    = 32'hEDB8_8320;
  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

  // HEC generator x^12+x^10+x^8+x^5+x^4+x^3+1 without its top term
  localparam logic [11:0] HEC_POLY = 12'h539;

  // delineator to reassembly events
  localparam logic [1:0] EV_HDR  = 2'd0;
  localparam logic [1:0] EV_DATA = 2'd1;
  localparam logic [1:0] EV_END  = 2'd2;

  // reasons a section ends
  localparam logic [2:0] END_FRAME   = 3'd0;
  localparam logic [2:0] END_ABORT   = 3'd1;
  localparam logic [2:0] END_AGE     = 3'd2;
  localparam logic [2:0] END_RECLAIM = 3'd3;
  localparam logic [2:0] END_KEY     = 3'd4;

  // Work handed from the reassembly pipeline to the section end sequencer.
  // A D0 job writes the first descriptor of a long section; an end job
  // checks, commits or frees a section.
  typedef struct packed {
    logic                 d0_job;
    logic [2:0]           reason;
    logic [7:0][9:0]      pages;
    logic [3:0]           page_slots;
    logic [7:0]           desc0;
    logic [7:0]           desc1;
    logic                 desc0_written;
    logic [9:0]           words;
    logic [1:0]           residue_bytes;
    logic [23:0]          residue;
    logic [31:0]          crc;
    logic                 type_bad;
    logic                 too_long;
    logic [15:0]          pc_id;
    logic [7:0]           seq_id;
    logic [15:0]          first_slot;
    logic [15:0]          end_slot;
  } section_job_t;

  // CRC-32 over the first count bytes of data, byte 0 in bits 31:24
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [31:0] data, input int count);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int b = 0; b < count; b++) begin
      for (int i = 0; i < 8; i++) begin
        feedback = state[0] ^ data[31 - 8 * b - 7 + i];
        state = state >> 1;
        if (feedback) begin
          state = state ^ CRC32_POLY;
        end
      end
    end
    return state;
  endfunction

  // BCH part of a HEC: data times x^12 modulo the generator, first bit highest
  function automatic logic [11:0] hec_bch(input logic [50:0] data, input int length);
    logic [11:0] remainder;
    logic        feedback;
    remainder = '0;
    for (int i = length - 1; i >= 0; i--) begin
      feedback = data[i] ^ remainder[11];
      remainder = remainder << 1;
      if (feedback) begin
        remainder = remainder ^ HEC_POLY;
      end
    end
    return remainder;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
