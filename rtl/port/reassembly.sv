// Fragment reassembly for one port.
// A header finds its context by a CAM on the XGEM port ID (stage A); stage B
// holds the byte-alignment slice of the context and packs payload bytes into
// section words; stage C holds the rest (CRC, pages, descriptors, parsed
// fields) and writes each word to its page. Each stage reads its slice of a
// context into a working register when a header passes it and writes the slice
// back when the next header passes, so a header for the context that the stage
// still holds takes the working register instead of the stale table entry.
module reassembly #(
  parameter int CONTEXTS = fhr_pkg::CONTEXTS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [15:0]           slot_time,
  input  logic [15:0]           age_limit,
  input  logic [10:0]           page_cap,
  input  logic                  high_water,

  input  logic                  ev_valid,
  input  logic [1:0]            ev_kind,
  input  logic [31:0]           ev_data,
  input  logic [2:0]            ev_bytes,
  input  logic [15:0]           ev_port_id,
  input  logic                  ev_lf,
  input  logic                  ev_key_bad,
  input  logic                  ev_bad,
  input  logic [15:0]           ev_slot,
  output logic                  ev_ready,

  output logic                  write_valid,
  output logic [15:0]           write_tag,
  output logic [31:0]           write_data,
  input  logic                  write_ready,

  input  logic                  page_available,
  input  logic [9:0]            page_id,
  output logic                  page_take,
  input  logic [2:0]            desc_count,
  input  logic [7:0]            desc_id0,
  input  logic [7:0]            desc_id1,
  output logic                  desc_take_two,

  output logic                  job_valid,
  output fhr_pkg::section_job_t job,
  output logic                  job_buffer_drop,
  input  logic                  job_ready,

  output logic                  count_key_drop,
  output logic                  count_context_full,
  output logic                  count_reclaim,
  output logic                  count_age_out
);

  import fhr_pkg::*;

  localparam int INDEX_BITS = $clog2(CONTEXTS);

  // pipeline kinds
  localparam logic [1:0] KIND_HDR  = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_END  = 2'd2;
  localparam logic [1:0] KIND_KILL = 2'd3;

  // header modes
  localparam logic [2:0] MODE_NEW    = 3'd0;
  localparam logic [2:0] MODE_CONT   = 3'd1;
  localparam logic [2:0] MODE_LAST   = 3'd2;
  localparam logic [2:0] MODE_SINGLE = 3'd3;
  localparam logic [2:0] MODE_DROP   = 3'd4;

  // stage C slice of a context
  typedef struct packed {
    logic [7:0][9:0] pages;
    logic [3:0]      page_slots;
    logic [7:0]      desc0;
    logic [7:0]      desc1;
    logic            desc0_written;
    logic [9:0]      words;
    logic [31:0]     held;
    logic [31:0]     crc;
    logic            vlan;
    logic            type_bad;
    logic            too_long;
    logic            buffer_drop;
    logic [15:0]     pc_id;
    logic [7:0]      seq_id;
  } context_t;

  // stage B slice of a context
  typedef struct packed {
    logic [1:0]  count;
    logic [23:0] bytes;
  } residue_t;

  // ---------------------------------------------------------------------------
  // Stage A: directory and CAM

  logic [CONTEXTS-1:0]   dir_valid;
  logic [15:0]           dir_tag [CONTEXTS];
  logic [15:0]           dir_open [CONTEXTS];
  logic [15:0]           dir_last [CONTEXTS];

  logic                  stall_up;
  logic                  a_space;
  logic                  a_frag_open;
  logic                  a_frag_has_context;
  logic [INDEX_BITS-1:0] a_frag_index;

  logic                  kill_pending;
  logic [CONTEXTS-1:0]   kill_onehot;
  logic                  kill_live;
  logic [INDEX_BITS-1:0] kill_index;
  logic [2:0]            kill_reason;
  logic                  kill_insert;
  logic                  kill_bypass;
  logic                  kill_checked;
  logic                  bypass_clear_q;
  logic                  header_taken_q;
  logic                  bypass_busy;

  logic [CONTEXTS-1:0]   hit_vector;
  logic                  hit;
  logic [INDEX_BITS-1:0] hit_index;
  logic [CONTEXTS-1:0]   free_vector;
  logic [CONTEXTS-1:0]   free_onehot;
  logic                  free_any;
  logic [INDEX_BITS-1:0] free_index;

  always_comb begin
    hit_index = '0;
    free_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      hit_vector[i] = dir_valid[i] && (dir_tag[i] == ev_port_id);
      if (hit_vector[i]) begin
        hit_index = hit_index | INDEX_BITS'(i);
      end
      if (free_onehot[i]) begin
        free_index = free_index | INDEX_BITS'(i);
      end
    end
  end

  assign hit = |hit_vector;
  assign free_vector = ~dir_valid;

  // The first free context is found a cycle ahead. Two headers that open
  // contexts are at least two cycles apart (each fragment ends with an end
  // event), so the registered choice is never one that was just taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_onehot <= '0;
      free_any <= 1'b0;
    end else begin
      free_onehot <= free_vector & (~free_vector + CONTEXTS'(1));
      free_any <= |free_vector;
    end
  end

  // stage A decision
  logic                  a_fire;
  logic                  a_to_b;
  logic [1:0]            a_kind;
  logic [2:0]            a_mode;
  logic [INDEX_BITS-1:0] a_index;
  logic [2:0]            a_reason;
  logic                  a_allocate;
  logic                  a_touch;
  logic                  a_close;
  logic                  a_close_hit;
  logic [CONTEXTS-1:0]   close_vector;
  logic [CONTEXTS-1:0]   allocate_vector;
  logic [CONTEXTS-1:0]   touch_vector;

  // A kill of a context with no event in the pipeline closes it beside the
  // pipeline, so it never waits behind a frame that stage C holds for a page.
  // Any other kill enters the pipeline between fragments and follows their
  // events. Both are decided from registers, and the bypass takes the cycle
  // of stage A so that no header meets the close.
  assign kill_live = |(kill_onehot & dir_valid);
  assign kill_bypass = kill_pending && kill_live && bypass_clear_q && !header_taken_q && !bypass_busy;
  assign kill_insert = kill_pending && kill_live && kill_checked && !bypass_clear_q && !a_frag_open && a_space;
  assign ev_ready = a_space && !kill_insert && !kill_bypass;
  assign a_fire = ev_valid && ev_ready;

  always_comb begin
    a_to_b = 1'b0;
    a_kind = ev_kind;
    a_mode = MODE_DROP;
    a_index = hit_index;
    a_reason = ev_bad ? END_ABORT : END_FRAME;
    a_allocate = 1'b0;
    a_touch = 1'b0;
    a_close = 1'b0;
    a_close_hit = 1'b0;
    count_key_drop = 1'b0;
    count_context_full = 1'b0;

    if (kill_insert) begin
      a_to_b = 1'b1;
      a_kind = KIND_KILL;
      a_index = kill_index;
      a_reason = kill_reason;
      a_close = 1'b1;
    end else if (a_fire && ev_kind == EV_HDR && ev_key_bad) begin
      // encrypted fragment: counted, and an open context ends bad
      count_key_drop = 1'b1;
      if (hit) begin
        a_to_b = 1'b1;
        a_kind = KIND_KILL;
        a_reason = END_KEY;
        a_close_hit = 1'b1;
      end
    end else if (a_fire && ev_kind == EV_HDR) begin
      a_to_b = 1'b1;
      if (!ev_lf && hit) begin
        a_mode = MODE_CONT;
        a_touch = 1'b1;
      end else if (!ev_lf && free_any) begin
        a_mode = MODE_NEW;
        a_index = free_index;
        a_allocate = 1'b1;
        a_touch = 1'b1;
      end else if (!ev_lf) begin
        a_mode = MODE_DROP;
        count_context_full = 1'b1;
      end else if (hit) begin
        a_mode = MODE_LAST;
        a_close_hit = 1'b1;
      end else begin
        a_mode = MODE_SINGLE;
      end
    end else if (a_fire) begin
      a_to_b = 1'b1;
      // an aborted fragment closes its context
      if (ev_kind == EV_END && ev_bad && a_frag_has_context) begin
        a_close = 1'b1;
      end
    end
  end

  // directory updates as vectors, to keep the index encoders off these paths
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      allocate_vector[i] = a_allocate && free_onehot[i];
      touch_vector[i] = allocate_vector[i] || (a_touch && !a_allocate && hit_vector[i]);
      close_vector[i] = (a_close_hit && hit_vector[i])
                     || ((kill_insert || kill_bypass) && kill_onehot[i])
                     || (a_close && !kill_insert && a_frag_index == INDEX_BITS'(i));
    end
  end

  // directory flags and fragment tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_valid <= '0;
      a_frag_open <= 1'b0;
      a_frag_has_context <= 1'b0;
      a_frag_index <= '0;
    end else begin
      dir_valid <= (dir_valid | allocate_vector) & ~close_vector;
      if (a_fire && ev_kind == EV_HDR && !ev_key_bad) begin
        a_frag_open <= 1'b1;
        a_frag_has_context <= (a_mode == MODE_NEW) || (a_mode == MODE_CONT);
        a_frag_index <= a_index;
      end else if (a_fire && ev_kind == EV_END) begin
        a_frag_open <= 1'b0;
        a_frag_has_context <= 1'b0;
      end
    end
  end

  // directory fields, clock gated per context
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_dir
    logic tag_clk;
    logic last_clk;
    logic tag_enable;
    logic last_enable;

    assign tag_enable = !rst_n || allocate_vector[i];
    assign last_enable = !rst_n || touch_vector[i];

    fhr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (test_mode),
      .gclk        (tag_clk)
    );

    fhr_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last_enable),
      .test_enable (test_mode),
      .gclk        (last_clk)
    );

    logic [15:0] tag;
    logic [15:0] open_slot;
    logic [15:0] last_slot;

    always_ff @(posedge tag_clk) begin
      if (!rst_n) begin
        tag <= '0;
        open_slot <= '0;
      end else begin
        tag <= ev_port_id;
        open_slot <= ev_slot;
      end
    end

    always_ff @(posedge last_clk) begin
      if (!rst_n) begin
        last_slot <= '0;
      end else begin
        last_slot <= ev_slot;
      end
    end

    assign dir_tag[i] = tag;
    assign dir_open[i] = open_slot;
    assign dir_last[i] = last_slot;
  end

  // ---------------------------------------------------------------------------
  // Age scan

  logic [INDEX_BITS-1:0] scan_index;
  logic                  scan_valid_q;
  logic [INDEX_BITS-1:0] scan_index_q;
  logic [15:0]           scan_last_q;
  logic [15:0]           scan_idle;
  logic                  age_request;

  // Only the half space ahead of S ages a context, so a backward step of the
  // slot time never makes a context look old.
  assign scan_idle = slot_time - scan_last_q;
  assign age_request = scan_valid_q && !scan_idle[15] && (scan_idle > age_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
      scan_valid_q <= 1'b0;
      scan_index_q <= '0;
      scan_last_q <= '0;
    end else begin
      if (scan_index == INDEX_BITS'(CONTEXTS - 1)) begin
        scan_index <= '0;
      end else begin
        scan_index <= scan_index + 1'b1;
      end
      scan_valid_q <= dir_valid[scan_index];
      scan_index_q <= scan_index;
      scan_last_q <= dir_last[scan_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Opening order and reclaim

  // Each open context keeps its rank in opening order, 0 for the oldest. A
  // close lowers the ranks above it one cycle later, from registered values.
  logic [INDEX_BITS-1:0] open_rank [CONTEXTS];
  logic [INDEX_BITS:0]   open_count;
  logic [CONTEXTS-1:0]   closed_q;
  logic [INDEX_BITS-1:0] closed_rank;
  logic                  reclaim_trigger;
  logic [INDEX_BITS-1:0] reclaim_trigger_index;
  logic                  reclaim_done;
  logic                  reclaim_wanted;
  logic                  reclaim_in_flight;
  logic                  reclaim_busy;
  logic [CONTEXTS-1:0]   reclaim_exclude;
  logic [CONTEXTS-1:0]   oldest_vector;
  logic [CONTEXTS-1:0]   second_vector;
  logic [CONTEXTS-1:0]   victim_vector;
  logic [INDEX_BITS-1:0] victim_index;
  logic                  victim_ready;

  always_comb begin
    closed_rank = '0;
    victim_index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (closed_q[i]) begin
        closed_rank = closed_rank | open_rank[i];
      end
      oldest_vector[i] = dir_valid[i] && (open_rank[i] == '0) && !reclaim_exclude[i];
      second_vector[i] = dir_valid[i] && (open_rank[i] == INDEX_BITS'(1)) && !reclaim_exclude[i];
    end
    victim_vector = (|oldest_vector) ? oldest_vector : second_vector;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (victim_vector[i]) begin
        victim_index = victim_index | INDEX_BITS'(i);
      end
    end
  end

  // the victim is chosen once no rank update is pending
  assign victim_ready = reclaim_wanted && !kill_pending && !(|closed_q);
  assign reclaim_busy = reclaim_wanted || reclaim_in_flight || (kill_pending && kill_reason == END_RECLAIM);

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_rank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_rank[i] <= '0;
      end else if (allocate_vector[i]) begin
        open_rank[i] <= open_count[INDEX_BITS-1:0];
      end else if ((|closed_q) && (open_rank[i] > closed_rank)) begin
        open_rank[i] <= open_rank[i] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      closed_q <= '0;
      reclaim_wanted <= 1'b0;
      reclaim_in_flight <= 1'b0;
      reclaim_exclude <= '0;
      kill_pending <= 1'b0;
      kill_index <= '0;
      kill_onehot <= '0;
      kill_reason <= END_AGE;
    end else begin
      open_count <= open_count + (INDEX_BITS + 1)'(|allocate_vector) - (INDEX_BITS + 1)'(|close_vector);
      closed_q <= close_vector;

      // a page needed past the cap asks for one reclaim at a time
      if (reclaim_trigger && !reclaim_busy) begin
        reclaim_wanted <= 1'b1;
        reclaim_exclude <= CONTEXTS'(1) << reclaim_trigger_index;
      end else if (victim_ready) begin
        reclaim_wanted <= 1'b0;
      end
      if ((kill_insert || kill_bypass) && kill_reason == END_RECLAIM) begin
        reclaim_in_flight <= 1'b1;
      end else if (reclaim_done) begin
        reclaim_in_flight <= 1'b0;
      end

      // One kill at a time, for an open context only. A close, or a header
      // that reuses the index, cancels it.
      if (kill_insert || kill_bypass) begin
        kill_pending <= 1'b0;
      end else if (kill_pending && !kill_live) begin
        kill_pending <= 1'b0;
      end else if (kill_pending && (|(allocate_vector & kill_onehot))) begin
        kill_pending <= 1'b0;
      end else if (kill_pending && (|(touch_vector & kill_onehot)) && kill_reason == END_AGE) begin
        kill_pending <= 1'b0;
      end else if (victim_ready && (|victim_vector)) begin
        kill_pending <= 1'b1;
        kill_index <= victim_index;
        kill_onehot <= victim_vector;
        kill_reason <= END_RECLAIM;
      end else if (!kill_pending && !reclaim_wanted && age_request) begin
        kill_pending <= 1'b1;
        kill_index <= scan_index_q;
        kill_onehot <= CONTEXTS'(1) << scan_index_q;
        kill_reason <= END_AGE;
      end
    end
  end

  assign count_age_out = (kill_insert || kill_bypass) && (kill_reason == END_AGE);
  assign count_reclaim = (kill_insert || kill_bypass) && (kill_reason == END_RECLAIM);

  // ---------------------------------------------------------------------------
  // Stage B: byte alignment

  // Two-entry queue between stage A and stage B. Stage A writes it while it
  // has room, so the directory updates and the delineator's ready depend on
  // registers only, not on the stall from stage C.
  typedef struct packed {
    logic [1:0]            kind;
    logic [2:0]            mode;
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           data;
    logic [2:0]            bytes;
    logic                  lf;
    logic                  bad;
    logic [2:0]            reason;
    logic [15:0]           slot;
  } event_t;

  event_t     a_queue [2];
  logic       a_queue_write;
  logic       a_queue_read;
  logic [1:0] a_queue_count;
  logic       b_pop;
  event_t     a_event;
  event_t     b_event;

  assign a_space = (a_queue_count != 2'd2);

  always_comb begin
    a_event.kind = a_kind;
    a_event.mode = a_mode;
    a_event.index = a_index;
    a_event.data = ev_data;
    a_event.bytes = ev_bytes;
    a_event.lf = ev_lf;
    a_event.bad = ev_bad;
    a_event.reason = a_reason;
    a_event.slot = ev_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_queue[0] <= '0;
      a_queue[1] <= '0;
      a_queue_write <= 1'b0;
      a_queue_read <= 1'b0;
      a_queue_count <= '0;
    end else begin
      if (a_to_b) begin
        a_queue[a_queue_write] <= a_event;
        a_queue_write <= !a_queue_write;
      end
      if (b_pop) begin
        a_queue_read <= !a_queue_read;
      end
      a_queue_count <= a_queue_count + 2'(a_to_b) - 2'(b_pop);
    end
  end

  logic                  b_valid;
  logic [1:0]            b_kind;
  logic [2:0]            b_mode;
  logic [INDEX_BITS-1:0] b_index;
  logic [31:0]           b_data;
  logic [2:0]            b_bytes;
  logic                  b_lf;
  logic                  b_bad;
  logic [2:0]            b_reason;
  logic [15:0]           b_slot;

  assign b_event = a_queue[a_queue_read];
  assign b_valid = (a_queue_count != 2'd0);
  assign b_pop = b_valid && !stall_up;
  assign b_kind = b_event.kind;
  assign b_mode = b_event.mode;
  assign b_index = b_event.index;
  assign b_data = b_event.data;
  assign b_bytes = b_event.bytes;
  assign b_lf = b_event.lf;
  assign b_bad = b_event.bad;
  assign b_reason = b_event.reason;
  assign b_slot = b_event.slot;

  residue_t              residue_table [CONTEXTS];
  residue_t              bw;
  logic                  bw_has_context;
  logic [INDEX_BITS-1:0] bw_index;
  residue_t              bw_next;
  logic                  b_switch;
  logic                  b_takes_context;
  logic                  b_word_valid;
  logic [31:0]           b_word;
  logic [55:0]           b_merged;
  logic [31:0]           b_data_masked;
  logic [3:0]            b_total;

  assign b_switch = b_valid && (b_kind == KIND_HDR || b_kind == KIND_KILL);
  assign b_takes_context = (b_kind == KIND_KILL) || (b_mode == MODE_NEW) || (b_mode == MODE_CONT) || (b_mode == MODE_LAST);

  // residue bytes first, then the new bytes
  always_comb begin
    b_data_masked = b_data;
    for (int i = 1; i < 4; i++) begin
      if (b_bytes <= 3'(i)) begin
        b_data_masked[31 - 8 * i -: 8] = 8'h00;
      end
    end
    b_merged = {bw.bytes, 32'h0};
    case (bw.count)
      2'd0: b_merged = {b_data_masked, 24'h0};
      2'd1: b_merged[47:16] = b_data_masked;
      2'd2: b_merged[39:8] = b_data_masked;
      default: b_merged[31:0] = b_data_masked;
    endcase
    b_total = {2'b00, bw.count} + {1'b0, b_bytes};
  end

  always_comb begin
    bw_next = bw;
    b_word_valid = 1'b0;
    b_word = b_merged[55:24];
    if (b_valid && b_kind == KIND_DATA) begin
      if (b_total >= 4'd4) begin
        b_word_valid = 1'b1;
        bw_next.count = 2'(b_total - 4'd4);
        bw_next.bytes = b_merged[23:0];
      end else begin
        bw_next.count = 2'(b_total);
        bw_next.bytes = b_merged[55:32];
      end
    end else if (b_valid && (b_kind == KIND_HDR || b_kind == KIND_KILL)) begin
      if (!b_takes_context || b_mode == MODE_NEW) begin
        bw_next = '0;
      end else if (bw_has_context && bw_index == b_index) begin
        bw_next = bw;
      end else begin
        bw_next = residue_table[b_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bw <= '0;
      bw_has_context <= 1'b0;
      bw_index <= '0;
    end else if (b_pop) begin
      bw <= bw_next;
      if (b_switch) begin
        bw_has_context <= b_takes_context;
        bw_index <= b_index;
      end
    end
  end

  // Residue table, written back when the next header passes. A header that
  // waits here for a stall writes the same value again each cycle, because bw
  // only changes when stage B moves on.
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_residue
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = !rst_n || (b_switch && bw_has_context && bw_index == INDEX_BITS'(i));

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    residue_t entry;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= bw;
      end
    end

    assign residue_table[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Stage C: CRC, parse, pages and descriptors

  logic                  c_valid;
  logic [1:0]            c_kind;
  logic [2:0]            c_mode;
  logic [INDEX_BITS-1:0] c_index;
  logic                  c_lf;
  logic                  c_bad;
  logic [2:0]            c_reason;
  logic [15:0]           c_slot;
  logic                  c_word_valid;
  logic [31:0]           c_word;
  residue_t              c_residue;
  logic                  c_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_kind <= KIND_HDR;
      c_mode <= MODE_DROP;
      c_index <= '0;
      c_lf <= 1'b0;
      c_bad <= 1'b0;
      c_reason <= END_FRAME;
      c_slot <= '0;
      c_word_valid <= 1'b0;
      c_word <= '0;
      c_residue <= '0;
      c_step <= 1'b0;
    end else if (!stall_up) begin
      c_valid <= b_valid;
      c_kind <= b_kind;
      c_mode <= b_mode;
      c_index <= b_index;
      c_lf <= b_lf;
      c_bad <= b_bad;
      c_reason <= b_reason;
      // first slot of the frame with a header, end slot with an end
      if (b_kind == KIND_END || b_mode == MODE_NEW || b_mode == MODE_SINGLE) begin
        c_slot <= b_slot;
      end else begin
        c_slot <= dir_open[b_index];
      end
      c_word_valid <= b_word_valid;
      c_word <= b_word;
      c_residue <= bw;
      c_step <= 1'b0;
    end else if (c_valid && c_go && c_hold && c_kind == KIND_KILL) begin
      // a kill loads its context, then ends it as an aborted frame
      c_kind <= KIND_END;
      c_bad <= 1'b1;
    end else if (c_valid && c_go && c_hold) begin
      c_step <= 1'b1;
    end
  end

  context_t              context_table [CONTEXTS];
  context_t              cw;
  context_t              cw_next;
  context_t              cw_loaded;
  logic                  cw_active;
  logic                  cw_has_context;
  logic [INDEX_BITS-1:0] cw_index;
  logic                  cw_lf;
  logic [15:0]           cw_first_slot;

  logic                  c_switch;
  logic                  c_takes_context;
  logic                  c_hold;
  logic                  c_go;
  logic                  need_write;
  logic                  need_page;
  logic                  need_descs;
  logic                  need_job;
  logic                  job_is_d0;
  logic                  job_end;
  logic                  buffer_wait;
  logic                  give_up;
  logic                  active_next;
  logic [9:0]            write_index;
  logic [31:0]           write_word;
  logic [9:0]            write_page;
  logic                  writable;
  logic [31:0]           final_mask;
  logic                  frame_end;
  logic [4:0]            release_pages;
  logic [10:0]           held_pages;
  logic                  held_take;
  logic [4:0]            held_release;
  logic                  c_job_valid;
  section_job_t          c_job;
  logic [INDEX_BITS-1:0] table_index;
  context_t              table_entry;
  logic                  bypass_read;
  logic                  bypass_wait;

  assign c_switch = c_valid && (c_kind == KIND_HDR || c_kind == KIND_KILL);
  assign c_takes_context = (c_kind == KIND_KILL) || (c_mode == MODE_NEW) || (c_mode == MODE_CONT) || (c_mode == MODE_LAST);
  assign write_index = cw.words - 10'd1;
  assign writable = cw_active && (cw.words != '0) && !cw.type_bad && !cw.too_long && !cw.buffer_drop;
  assign frame_end = c_valid && c_kind == KIND_END && cw_active && (c_bad || cw_lf);
  assign release_pages = {1'b0, cw.page_slots} + (cw.desc0_written ? 5'd8 : 5'd0);

  // bytes of the last word that belong to the section
  always_comb begin
    case (c_residue.count)
      2'd1: final_mask = 32'hFF00_0000;
      2'd2: final_mask = 32'hFFFF_0000;
      2'd3: final_mask = 32'hFFFF_FF00;
      default: final_mask = 32'hFFFF_FFFF;
    endcase
  end

  // table read, shared by a context load and the kill bypass
  assign table_index = c_switch ? c_index : kill_index;
  assign bypass_read = (kill_bypass || bypass_wait) && !c_switch;
  assign table_entry = context_table[table_index];

  // context load for a header or kill
  always_comb begin
    cw_loaded = '0;
    cw_loaded.crc = CRC32_INIT;
    if (c_takes_context && c_mode != MODE_NEW) begin
      if (cw_has_context && cw_index == c_index) begin
        cw_loaded = cw;
      end else begin
        cw_loaded = table_entry;
      end
    end
  end

  always_comb begin
    cw_next = cw;
    active_next = cw_active;
    need_write = 1'b0;
    need_page = 1'b0;
    need_descs = 1'b0;
    need_job = 1'b0;
    job_is_d0 = 1'b0;
    job_end = 1'b0;
    c_hold = 1'b0;
    write_word = cw.held;

    if (c_switch) begin
      cw_next = cw_loaded;
      active_next = (c_kind == KIND_KILL) || (c_mode != MODE_DROP);
      c_hold = (c_kind == KIND_KILL);
    end else if (c_valid && c_kind == KIND_DATA && cw_active && c_word_valid) begin
      // write the held word once the next one arrives, so the FCS is never written
      if (writable && write_index[9]) begin
        cw_next.too_long = 1'b1;
      end else if (give_up) begin
        cw_next.buffer_drop = 1'b1;
      end else if (writable) begin
        need_write = 1'b1;
        need_page = (write_index[4:0] == 5'd0);
        need_descs = (write_index == 10'd256);
        need_job = need_descs;
        job_is_d0 = need_descs;
      end
      cw_next.crc = crc32_bytes(cw.crc, c_word, 4);
      cw_next.held = c_word;
      if (cw.words != 10'h3FF) begin
        cw_next.words = cw.words + 10'd1;
      end

      // Ethernet, optional 802.1Q tag, eCPRI common header
      case (cw.words)
        10'd3: begin
          if (c_word[31:16] == ETHERTYPE_VLAN) begin
            cw_next.vlan = 1'b1;
          end else if (c_word[31:16] != ETHERTYPE_ECPRI || c_word[15:8] != ECPRI_REVISION || c_word[7:0] != ECPRI_IQ_DATA) begin
            cw_next.type_bad = 1'b1;
          end
        end
        10'd4: begin
          if (cw.vlan) begin
            if (c_word[31:16] != ETHERTYPE_ECPRI || c_word[15:8] != ECPRI_REVISION || c_word[7:0] != ECPRI_IQ_DATA) begin
              cw_next.type_bad = 1'b1;
            end
          end else begin
            cw_next.pc_id = c_word[15:0];
          end
        end
        10'd5: begin
          if (cw.vlan) begin
            cw_next.pc_id = c_word[15:0];
          end else begin
            cw_next.seq_id = c_word[31:24];
            if (c_word[23:16] != ECPRI_SEQ_LAST) begin
              cw_next.type_bad = 1'b1;
            end
          end
        end
        10'd6: begin
          if (cw.vlan) begin
            cw_next.seq_id = c_word[31:24];
            if (c_word[23:16] != ECPRI_SEQ_LAST) begin
              cw_next.type_bad = 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end else if (frame_end && !c_bad && !c_step && writable && c_residue.count != 2'd0) begin
      // last section bytes, then the end job in the next cycle
      c_hold = 1'b1;
      write_word = cw.held & final_mask;
      if (write_index[9]) begin
        cw_next.too_long = 1'b1;
      end else if (give_up) begin
        cw_next.buffer_drop = 1'b1;
      end else begin
        need_write = 1'b1;
        need_page = (write_index[4:0] == 5'd0);
        need_descs = (write_index == 10'd256);
        need_job = need_descs;
        job_is_d0 = need_descs;
      end
    end else if (frame_end) begin
      need_job = 1'b1;
      job_end = 1'b1;
      active_next = 1'b0;
    end

    // page and descriptor bookkeeping
    if (need_descs) begin
      cw_next.pages[0] = page_id;
      cw_next.page_slots = 4'd1;
      cw_next.desc0 = desc_id0;
      cw_next.desc1 = desc_id1;
      cw_next.desc0_written = 1'b1;
    end else if (need_page) begin
      cw_next.pages[write_index[7:5]] = page_id;
      cw_next.page_slots = {1'b0, write_index[7:5]} + 4'd1;
    end
  end

  assign write_page = need_page ? page_id : cw.pages[write_index[7:5]];

  // resources
  logic ok_write;
  logic ok_page;
  logic ok_descs;
  logic ok_job;

  assign ok_write = !need_write || write_ready;
  assign ok_page = !need_page || page_available;
  assign ok_descs = !need_descs || (desc_count >= 3'd2);
  assign ok_job = !need_job || job_ready;
  assign c_go = ok_write && ok_page && ok_descs && ok_job;
  assign stall_up = c_valid && (!c_go || c_hold);

  // A frame that has waited a cycle for a page or descriptors while the
  // receive FIFO is at its mark is given up: it needs nothing more, so stage C
  // moves on and the port bus is never held for buffer. So is a frame whose
  // own context has a close pending, which waits in order behind the frame and
  // may be the only thing that can free its page. So is a frame that has
  // waited LONE_WAIT cycles while no other open context holds a page, since no
  // close in the partition can then free one for it, and the port may take no
  // more words. The terms are registers, to keep the stall paths short.
  localparam int LONE_WAIT = 64;

  logic                         own_close_pending;
  logic                         others_hold;
  logic [$clog2(LONE_WAIT):0]   lone_wait;

  assign others_hold = cw_has_context ? (held_pages != 11'(release_pages)) : (held_pages != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_wait <= 1'b0;
      own_close_pending <= 1'b0;
      lone_wait <= '0;
    end else begin
      buffer_wait <= c_valid && !c_go && !(ok_page && ok_descs);
      own_close_pending <= kill_pending && cw_has_context && kill_onehot[cw_index];
      if (!buffer_wait || others_hold) begin
        lone_wait <= '0;
      end else if (!lone_wait[$clog2(LONE_WAIT)]) begin
        lone_wait <= lone_wait + 1'b1;
      end
    end
  end

  assign give_up = buffer_wait && (high_water || own_close_pending || lone_wait[$clog2(LONE_WAIT)]);

  assign write_valid = need_write && ok_page && ok_descs && ok_job;
  assign write_tag = {1'b0, write_page, write_index[4:0]};
  assign write_data = write_word;
  assign page_take = need_page && c_go;
  assign desc_take_two = need_descs && c_go;
  assign c_job_valid = need_job && ok_write && ok_page && ok_descs;

  // job record
  always_comb begin
    c_job = '0;
    c_job.d0_job = job_is_d0;
    c_job.reason = c_bad ? c_reason : END_FRAME;
    c_job.pages = cw.pages;
    c_job.page_slots = cw.page_slots;
    c_job.desc0 = job_is_d0 ? desc_id0 : cw.desc0;
    c_job.desc1 = job_is_d0 ? desc_id1 : cw.desc1;
    c_job.desc0_written = cw.desc0_written;
    c_job.words = cw.words;
    c_job.residue_bytes = c_residue.count;
    c_job.residue = c_residue.bytes;
    c_job.crc = cw.crc;
    c_job.type_bad = cw.type_bad;
    c_job.too_long = cw.too_long;
    c_job.pc_id = cw.pc_id;
    c_job.seq_id = cw.seq_id;
    c_job.first_slot = cw_first_slot;
    c_job.end_slot = c_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw <= '0;
      cw_active <= 1'b0;
      cw_has_context <= 1'b0;
      cw_index <= '0;
      cw_lf <= 1'b0;
      cw_first_slot <= '0;
    end else if (c_valid && c_go) begin
      cw <= cw_next;
      cw_active <= active_next;
      if (c_switch) begin
        cw_has_context <= c_takes_context;
        cw_index <= c_index;
        cw_lf <= (c_kind == KIND_KILL) || c_lf;
        cw_first_slot <= c_slot;
      end
    end
  end

  // pages held by open contexts, for the reclaim cap
  assign held_take = c_valid && page_take && cw_has_context;
  assign held_release = (c_valid && c_go && job_end && cw_has_context) ? release_pages : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_pages <= '0;
    end else begin
      held_pages <= held_pages + 11'(held_take) - 11'(held_release) - 11'(bypass_release);
    end
  end

  // a context that needs a page past the cap reclaims the oldest other one
  assign reclaim_trigger = page_take && cw_has_context && (held_pages >= page_cap);
  assign reclaim_trigger_index = cw_index;
  assign reclaim_done = (c_job_valid && job_ready && job_end && c_bad && (c_reason == END_RECLAIM))
                     || (bypass_send && bypass_reason == END_RECLAIM);

  // context table, written back when the next header passes
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = !rst_n || (c_switch && cw_has_context && cw_index == INDEX_BITS'(i));

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    context_t entry;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= cw;
      end
    end

    assign context_table[i] = entry;
  end

  // ---------------------------------------------------------------------------
  // Kill bypass

  // A context is held while stage B or C keeps its slice in the working
  // register, and in flight while an event that loads it is queued, in the
  // stage C register, or its fragment is still passing stage A.
  logic       kill_held;
  logic       kill_in_flight;
  logic [1:0] queue_entry_valid;
  logic [1:0] queue_names_kill;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      queue_entry_valid[j] = (a_queue_count == 2'd2) || (a_queue_count == 2'd1 && a_queue_read == 1'(j));
      queue_names_kill[j] = queue_entry_valid[j]
                         && a_queue[j].index == kill_index
                         && (a_queue[j].kind == KIND_KILL
                             || (a_queue[j].kind == KIND_HDR
                                 && (a_queue[j].mode == MODE_NEW || a_queue[j].mode == MODE_CONT || a_queue[j].mode == MODE_LAST)));
    end
  end

  assign kill_held = (cw_has_context && cw_index == kill_index)
                  || (bw_has_context && bw_index == kill_index);
  assign kill_in_flight = (|queue_names_kill)
                       || (c_switch && c_takes_context && c_index == kill_index)
                       || (a_frag_open && a_frag_has_context && a_frag_index == kill_index);

  // The checks are registered and used a cycle later. A header taken by stage
  // A in that cycle is the only event that can reach a stage unseen, so it
  // defers the decision by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_checked <= 1'b0;
      bypass_clear_q <= 1'b0;
      header_taken_q <= 1'b0;
    end else begin
      kill_checked <= kill_pending;
      bypass_clear_q <= kill_pending && !kill_held && !kill_in_flight;
      header_taken_q <= a_fire && ev_kind == EV_HDR;
    end
  end

  // end job of a bypassed kill, from the stored slice
  typedef struct packed {
    logic [7:0][9:0] pages;
    logic [3:0]      page_slots;
    logic [7:0]      desc0;
    logic [7:0]      desc1;
    logic            desc0_written;
    logic            buffer_drop;
  } bypass_t;

  bypass_t    bypass;
  logic       bypass_ready;
  logic [2:0] bypass_reason;
  logic       bypass_turn;
  logic       bypass_send;
  logic [4:0] bypass_release;

  // The slice is read through stage C's port in a cycle in which stage C
  // loads no context. Stage C loads at most every other cycle, so the read
  // is at most a cycle late, and kill_index and the entry still hold then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_busy <= 1'b0;
      bypass_wait <= 1'b0;
      bypass_ready <= 1'b0;
      bypass <= '0;
      bypass_reason <= END_AGE;
    end else begin
      if (kill_bypass) begin
        bypass_busy <= 1'b1;
        bypass_reason <= kill_reason;
      end else if (bypass_send) begin
        bypass_busy <= 1'b0;
      end
      bypass_wait <= kill_bypass && c_switch;
      if (bypass_read) begin
        bypass_ready <= 1'b1;
        bypass.pages <= table_entry.pages;
        bypass.page_slots <= table_entry.page_slots;
        bypass.desc0 <= table_entry.desc0;
        bypass.desc1 <= table_entry.desc1;
        bypass.desc0_written <= table_entry.desc0_written;
        bypass.buffer_drop <= table_entry.buffer_drop;
      end else if (bypass_send) begin
        bypass_ready <= 1'b0;
      end
    end
  end

  // The bypass job takes the job port in a cycle that stage C does not send.
  // The sequencer reads a kill's job only for its pages, descriptors, reason
  // and give-up flag, so the other fields stay those of stage C.
  assign bypass_turn = bypass_ready && !c_job_valid;
  assign bypass_send = bypass_turn && job_ready;
  assign bypass_release = bypass_send ? ({1'b0, bypass.page_slots} + (bypass.desc0_written ? 5'd8 : 5'd0)) : 5'd0;

  always_comb begin
    job = c_job;
    job_valid = c_job_valid || bypass_ready;
    job_buffer_drop = cw.buffer_drop;
    if (bypass_turn) begin
      job.d0_job = 1'b0;
      job.reason = bypass_reason;
      job.pages = bypass.pages;
      job.page_slots = bypass.page_slots;
      job.desc0 = bypass.desc0;
      job.desc1 = bypass.desc1;
      job.desc0_written = bypass.desc0_written;
      job_buffer_drop = bypass.buffer_drop;
    end
  end

  // bypass hazards
  assert property (@(posedge clk) disable iff (!rst_n) kill_bypass |-> !kill_held);
  assert property (@(posedge clk) disable iff (!rst_n) kill_bypass |-> !kill_in_flight);
  assert property (@(posedge clk) disable iff (!rst_n) kill_bypass |-> !(kill_insert || bypass_busy));
  assert property (@(posedge clk) disable iff (!rst_n) bypass_wait |-> !c_switch);

endmodule
